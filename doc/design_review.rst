Brezice-LTSSM design review
===========================

Before design work the plan was checked against concrete cases worked through
it step by step: ordinary operation, limits, errors and mode changes, and the
budgets recomputed from the floorplan and the corners. Each fault that could
be shown with a failing case is kept below with its severity, the fix or the
reason for none, and the test or run that covers it. R1 to R17 came from the
first pass. R18 to R22 came from a second pass over the revised plan and the
interface specification (*Brezice-LTSSM interface*).

No testbench or flow run has been made yet. A row stays open until the run
that covers it has passed, and the state column says which run that is.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 22 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - An x8 link in L0 at Gen5 with the link layer offering every cycle.
       The SKP set every 370 blocks and the valid gap overwrite words that
       were already accepted at ``ll_tx``, and a count at ``pipe_tx`` does
       not notice.
     - serious
     - A registered ``ll_tx_ready`` per link, low in the gap, during ordered
       sets, outside L0 and in reset. Goal on ``ll_tx_words_per_kcycle``.
     - tile testbench, workload run and SKP-dense run, each checking that
       each accepted word leaves on ``pipe_tx`` once and in order
     - fix in plan, open until the bench run
   * - R2
     - Reversed x8. Slot 0 carries lane 7's words with lane 0's valid, so
       one word in 65 is dropped and a gap is passed on as a word.
     - serious
     - The crossbar steers valid with the data and sync bits.
     - tile testbench, reversed x8 run at Gen5 with a different gap phase
       on each lane
     - fix in plan, open until the bench run
   * - R3
     - 2 x4. Physical lane 4 is lane 0 of link 1 but is seeded and numbered
       by its position, so link 1 cannot lock after the first EIEOS at
       Gen3+. Reversed x8 fails in the same way.
     - serious
     - Each lane's registered control carries its link and logical lane
       number. The PAD flags come with the link's command.
     - tile testbench, 2 x4, 4 x2 and reversed x8 runs to L0 at Gen5 with
       traffic
     - fix in plan, open until the bench run
   * - R4
     - Gen1/2 with COM in the second symbol of a word, then SKPs, then a
       scrambled byte. A mask fixed a cycle ahead assumes an 8-bit advance
       and corrupts that byte.
     - serious
     - Two candidate masks for the second symbol, chosen in R2 by the first
       symbol's K flag and code.
     - tile testbench, Gen1/2 SKP run with sets at both symbol positions,
       data checked against the reference model
     - fix in plan, open until the bench run
   * - R5
     - ``prst_n`` alone clears a ``pclk`` event toggle that the ``hclk``
       side holds at 1, and a false ``irq`` is raised. After ``prst_n`` the
       tile trains with its default configuration while the register reads
       back another.
     - serious
     - Each reset synchronized into the other domain, receivers held in
       reset by either, configuration resent when ``pclk`` leaves reset,
       status reads end with ERROR while ``pclk`` is in reset.
     - cluster testbench, ``pclk`` reset and ``hclk`` reset runs, each
       reset alone in mid-traffic with events pending and an access in the
       first cycle after it ends
     - fix in plan, open until the bench run
   * - R6
     - AMBA releases ``hresetn`` on an ``hclk`` edge and the master writes
       in the next cycle. A three-flop synchronizer keeps the slave in reset
       and the write is lost with an OKAY response.
     - serious
     - ``hresetn`` is a synchronous input on ``hclk`` with no synchronizer.
     - cluster testbench, ``hclk`` reset run with a write in the first
       cycle after ``hresetn`` rises, read back
     - fix in plan, open until the bench run
   * - R7
     - ``scan_en`` is a constant in every mode, which sign-off rejects for
       an inserted enable. Its 2.5 ns window from the last ``tclk3`` shift
       edge to the ``tclk0`` capture edge across 1 mm is never timed.
     - serious
     - ``scan_en`` is an input timed on ``tclk0`` in capture, and its tree
       is built for the window.
     - sign-off timing in capture at both levels, early sign-off in CI
     - planned run
   * - R8
     - An x8 link in L0 and a write of 2 x4. The selects of slots 4 to 7
       change and LTSSM 1 starts Detect on lanes under link 0.
     - serious
     - Bifurcation and steering values stay pending until all LTSSMs of
       the tile are quiescent.
     - tile testbench, bifurcation run with a write while a link is in L0.
       The link stays up and the value applies only after Disabled.
     - fix in plan, open until the bench run
   * - R9
     - About 1.6 W/mm\ :sup:`2` over the tile. One feed point per bump, with
       each rail's bumps 100 um apart, gives a drop well over the cluster's
       share.
     - serious
     - Each bump feeds M9 at each strap under its 20 um pad. The limit is
       split 0.4% tile and 2.0% cluster, confirmed by an early IR run.
     - early IR run with a uniform current map, sign-off IR at both levels
     - planned run
   * - R10
     - The trunk from the ``pclk`` port to tile 0 is about 530 um, 264 to
       319 ps at the slow corner with derates, against the 245 ps planned
       for it.
     - serious
     - Tile tree 290 ps and trunk 300 ps, 590 ps against 595 ps.
     - own insertion script on the tile's first clock tree and on the
       cluster trunk
     - planned run
   * - R11
     - 70 ps in the tile and 15 ps on the trunk leave out the derates on
       the 180 ps of trunk that tiles 0 and 7 do not share, giving 103 to
       109 ps.
     - serious
     - Tile 60 ps with derates and trunk arrivals within 10 ps, 88 ps
       against 100 ps.
     - own skew script with derates, tile and cluster
     - planned run
   * - R12
     - An outline set at 57% on the synthesized netlist places at 63% after
       the ``SDFH`` swap and routes at 68 to 80%.
     - serious
     - The trial outline counts every flop as ``SDFHx1`` and adds 15%. The
       outline is fixed from the first routed pass.
     - own utilization script on the routed tile
     - planned run
   * - R13
     - R1 to R5 give 4 or 6 cycles of latency, depending on the edges
       counted.
     - minor
     - Latency is the number of cycles from presence at ``pipe_rx`` to
       first presence at ``ll_rx``, 5 planned.
     - tile testbench, ``rx_latency_cycles`` in the workload run and a
       directed latency run
     - fix in plan, open until the bench run
   * - R14
     - "Every tile input goes to a flop" would put ``test_mode`` and
       ``scan_en`` through scan flops.
     - minor
     - The clocks and test ports are listed as exceptions.
     - sign-off structure checks
     - planned run
   * - R15
     - ``tclk0`` to ``tclk3`` as unrelated clocks make every path between
       phase groups an unlisted crossing.
     - minor
     - The test clocks are related clocks of fixed phase.
     - sign-off crossing check in shift and capture
     - planned run
   * - R16
     - Stitching by location can hang a synchronizer's first stage on
       another flop.
     - minor
     - Synchronizer stages are stitched in order, and no chain ends on a
       first stage.
     - sign-off crossing check after layout
     - planned run
   * - R17
     - The lane units hold 60% of the cells in half the height, about 70%
       local utilization.
     - minor
     - The lane columns take the southern 60% of the height.
     - density map at global placement
     - planned run
   * - R18
     - The tile inserts a SKP set without letting the link layer end its
       packet or place the EDS token. The partner sees a framing error at
       each SKP, and at Gen1/2 the set splits a packet.
     - serious
     - Ordered-set request and acknowledge per link, ``ll_tx_os_req`` and
       ``ll_tx_os_ack`` (interface specification, Ordered-set handshake).
     - tile testbench, SKP run at Gen5 and at Gen2 with a link-layer model
       that ends its packets, and acknowledges out of place that must be
       ignored
     - fix in interface specification, open until the bench run
   * - R19
     - After a ``pclk`` reset alone a link trains on the reset bifurcation
       before the resent configuration arrives, and the resent value then
       stays pending.
     - serious
     - ``cfg_valid``. All LTSSMs stay in Detect.Quiet until the resent
       configuration is loaded and applied.
     - tile testbench, ``cfg_valid`` run. Cluster testbench, ``pclk`` reset
       run with 2 x4 in the register file, checking that the links train
       as 2 x4 with nothing pending.
     - fix in interface specification, open until the bench run
   * - R20
     - After an ``hclk`` reset alone the register file and the tile hold
       different configurations for as long as no one writes.
     - serious
     - Settled as behaviour. The ``pclk`` copy survives ``hresetn``, and on
       release the register file's reset values are sent like a normal
       write, pending in the tile as usual.
     - cluster testbench, ``hclk`` reset run with 2 x4 in force and links
       in L0. The links stay up, x8 shows as pending, and it applies once
       all links are quiescent.
     - settled in plan, open until the bench run
   * - R21
     - On reset assertion the crossing data and toggles clear before the
       receiver is stopped. A word is loaded partly old and partly reset,
       and a cleared event toggle raises a false interrupt.
     - serious
     - Each crossing source holds until the echoed reset shows that its
       receiver is stopped. Minimum reset lengths are stated in the plan.
     - cluster testbench, reset assertion runs, each reset alone at its
       minimum length with a configuration transfer and event toggles in
       flight
     - fix in plan, open until the bench run
   * - R22
     - A pending bifurcation was applied on entry to Disabled and cut off
       the disable sequence, the TS1 with Disable Link and the EIOS.
     - serious
     - Disabled counts as quiescent only once its EIOS has been sent and
       its lanes are in electrical idle.
     - tile testbench, Disabled run with a bifurcation write pending while
       a link in L0 is directed to Disabled
     - fix in interface specification, open until the bench run
