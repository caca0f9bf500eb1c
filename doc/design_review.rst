Brezice-LTSSM design review
===========================

Before design work the plan was checked against concrete cases worked through
it step by step: ordinary operation, limits, errors and mode changes, and the
budgets recomputed from the floorplan and the corners. Each fault that could
be shown with a failing case is kept below with its severity, the fix or the
reason for none, and the test or run that covers it. R1 to R17 came from the
first pass. R18 to R22 came from a second pass over the revised plan and the
interface specification (*Brezice-LTSSM interface*).

A row is closed once the run that covers it has passed; the state column
names that run, and says what is still open. Bench runs are named as in the
benches' plusargs (``+test=NAME``).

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
     - tile testbench, ``workload`` and ``reversed`` runs (the second with a
       SKP set every 5 blocks), each checking that every accepted word leaves
       on ``pipe_tx`` once and in order
     - closed, both runs pass
   * - R2
     - Reversed x8. Slot 0 carries lane 7's words with lane 0's valid, so
       one word in 65 is dropped and a gap is passed on as a word.
     - serious
     - The crossbar steers valid with the data and sync bits.
     - tile testbench, ``reversed`` run: reversed x8 at Gen5 with a different
       gap phase on each lane
     - closed, the run passes
   * - R3
     - 2 x4. Physical lane 4 is lane 0 of link 1 but is seeded and numbered
       by its position, so link 1 cannot lock after the first EIEOS at
       Gen3+. Reversed x8 fails in the same way.
     - serious
     - Each lane's registered control carries its link and logical lane
       number. The PAD flags come with the link's command.
     - tile testbench, ``x4``, ``x2`` and ``reversed`` runs to L0 at Gen5
       with traffic
     - closed, the runs pass
   * - R4
     - Gen1/2 with COM in the second symbol of a word, then SKPs, then a
       scrambled byte. A mask fixed a cycle ahead assumes an 8-bit advance
       and corrupts that byte.
     - serious
     - Two candidate masks for the second symbol, chosen in R2 by the first
       symbol's K flag and code.
     - tile testbench, ``gen12`` run with SKP sets at both symbol positions,
       data checked against the reference model
     - closed, the run passes
   * - R5
     - ``prst_n`` alone clears a ``pclk`` event toggle that the ``hclk``
       side holds at 1, and a false ``irq`` is raised. After ``prst_n`` the
       tile trains with its default configuration while the register reads
       back another.
     - serious
     - Each reset synchronized into the other domain, receivers held in
       reset by either, configuration resent when ``pclk`` leaves reset,
       status reads end with ERROR while ``pclk`` is in reset.
     - cluster testbench, ``reset_pclk`` and ``reset_hclk`` runs, each reset
       alone in mid-traffic with events pending and an access in the first
       cycle after it ends
     - closed, both runs pass
   * - R6
     - AMBA releases ``hresetn`` on an ``hclk`` edge and the master writes
       in the next cycle. A three-flop synchronizer keeps the slave in reset
       and the write is lost with an OKAY response.
     - serious
     - ``hresetn`` is a synchronous input on ``hclk`` with no synchronizer.
     - cluster testbench, ``reset_hclk`` run with a write in the first cycle
       after ``hresetn`` rises, read back
     - closed, the run passes
   * - R7
     - ``scan_en`` is a constant in every mode, which sign-off rejects for
       an inserted enable. Its 2.5 ns window from the last ``tclk3`` shift
       edge to the ``tclk0`` capture edge across 1 mm is never timed.
     - serious
     - ``scan_en`` is an input timed on ``tclk0`` in capture, and its tree
       is built for the window.
     - early sign-off of the constraints at both levels in CI, placed timing
       in capture mode, sign-off timing in capture
     - closed: sign-off capture setup is met after routing, +70.0 ps in
       the tile (``tile_signoff_11``) and +267.9 ps in the cluster, whose
       worst capture path is ``scan_en`` to a tile (``cluster_signoff_9``)
   * - R8
     - An x8 link in L0 and a write of 2 x4. The selects of slots 4 to 7
       change and LTSSM 1 starts Detect on lanes under link 0.
     - serious
     - Bifurcation and steering values stay pending until all LTSSMs of
       the tile are quiescent.
     - tile testbench, ``disabled`` run; cluster testbench, ``bifurcation``
       run
     - closed, both runs pass
   * - R9
     - About 1.6 W/mm\ :sup:`2` over the tile. One feed point per bump, with
       each rail's bumps 100 um apart, gives a drop well over the cluster's
       share.
     - serious
     - Each bump feeds M9 at each strap under its 20 um pad. The limit is
       split 0.4% tile and 2.0% cluster, confirmed by an early IR run.
     - early IR run with a uniform current map, sign-off IR at both levels
     - closed: sign-off IR reads VSS 0.364% in the tile
       (``tile_signoff_11``) and VSS 1.35% in the cluster
       (``cluster_signoff_9``); the sum at 1.25 times the workload is 2.14%
       against 3%
   * - R10
     - The trunk from the ``pclk`` port to tile 0 is about 530 um, 264 to
       319 ps at the slow corner with derates, against the 245 ps planned
       for it.
     - serious
     - Tile tree 290 ps and trunk 300 ps, 590 ps against 595 ps.
     - own insertion script on the tile's first clock tree and on the cluster
       trunk
     - closed: the routed tile reads 308.7 ps (``tile_signoff_11``), and
       the flat insertion from the cluster root is 559.2 ps against 595 ps
       (flat timing of ``cluster_route_8``)
   * - R11
     - 70 ps in the tile and 15 ps on the trunk leave out the derates on
       the 180 ps of trunk that tiles 0 and 7 do not share, giving 103 to
       109 ps.
     - serious
     - Tile 60 ps with derates and trunk arrivals within 10 ps, 88 ps
       against 100 ps.
     - own skew script with derates, tile and cluster
     - closed: the routed tile reads 62.1 ps alone and 56.6 ps in the
       cluster (``tile_signoff_11``), and the flat skew across the cluster
       93.5 ps against 100 ps (flat timing of ``cluster_route_8``), after the
       flavour balance of both routed trees; it was 114.8 ps in
       ``cluster_route_5``
   * - R12
     - An outline set at 57% on the synthesized netlist places at 63% after
       the ``SDFH`` swap and routes at 68 to 80%.
     - serious
     - The trial outline counts every flop as ``SDFHx1`` and adds 15%. The
       outline is fixed from the first routed pass.
     - own utilization script on the routed tile
     - closed: 56.29% routed in the fixed 144.18 x 72.09 um outline
       (``tile_signoff_11``)
   * - R13
     - R1 to R5 give 4 or 6 cycles of latency, depending on the edges
       counted.
     - minor
     - Latency is the number of cycles from presence at ``pipe_rx`` to
       first presence at ``ll_rx``, 5 planned.
     - tile testbench, ``rx_latency_cycles`` in the ``workload`` run and the
       exact five-cycle check in every run
     - closed, 5 cycles
   * - R14
     - "Every tile input goes to a flop" would put ``test_mode`` and
       ``scan_en`` through scan flops.
     - minor
     - The clocks and test ports are listed as exceptions.
     - sign-off structure check
     - closed, the check passes at both levels (``tile_signoff_11``,
       ``cluster_signoff_9``)
   * - R15
     - ``tclk0`` to ``tclk3`` as unrelated clocks make every path between
       phase groups an unlisted crossing.
     - minor
     - The test clocks are related clocks of fixed phase.
     - sign-off crossing check in shift and capture
     - closed, the check passes at both levels with the test clocks
       declared related (``tile_signoff_11``, ``cluster_signoff_9``)
   * - R16
     - Stitching by location can hang a synchronizer's first stage on
       another flop.
     - minor
     - Synchronizer stages are stitched in order, and no chain ends on a
       first stage.
     - sign-off crossing check after layout
     - closed for function: the crossing check passes on the routed
       netlists of both levels (``tile_signoff_11``, ``cluster_signoff_9``)
       with ``scan_en`` at 0. The stage order within a chain is kept by the
       stitching script and is not checked by a tool.
   * - R17
     - The lane units hold 60% of the cells in half the height, about 70%
       local utilization.
     - minor
     - The lane columns take the southern 60% of the height.
     - density map at global placement
     - closed, the lane columns hold the southern 60% in the first placement
   * - R18
     - The tile inserts a SKP set without letting the link layer end its
       packet or place the EDS token. The partner sees a framing error at
       each SKP, and at Gen1/2 the set splits a packet.
     - serious
     - Ordered-set request and acknowledge per link, ``ll_tx_os_req`` and
       ``ll_tx_os_ack`` (interface specification, Ordered-set handshake).
     - tile testbench, ``gen12`` and ``workload`` runs with a link-layer
       model that acknowledges at the earliest legal slot, and ``reversed``
       with acknowledges out of place that must be ignored
     - closed, the runs pass
   * - R19
     - After a ``pclk`` reset alone a link trains on the reset bifurcation
       before the resent configuration arrives, and the resent value then
       stays pending.
     - serious
     - ``cfg_valid``. All LTSSMs stay in Detect.Quiet until the resent
       configuration is loaded and applied.
     - tile testbench, ``reset`` run with ``cfg_valid`` held low while the
       partner transmits; cluster testbench, ``reset_pclk`` run
     - closed, both runs pass
   * - R20
     - After an ``hclk`` reset alone the register file and the tile hold
       different configurations for as long as no one writes.
     - serious
     - Settled as behaviour. The ``pclk`` copy survives ``hresetn``, and on
       release the register file's reset values are sent like a normal
       write, pending in the tile as usual.
     - cluster testbench, ``reset_hclk`` run with 2 x4 in force and links in
       L0: the links stay up, x8 shows as pending and applies once all links
       are quiescent
     - closed, the run passes
   * - R21
     - On reset assertion the crossing data and toggles clear before the
       receiver is stopped. A word is loaded partly old and partly reset,
       and a cleared event toggle raises a false interrupt.
     - serious
     - Each crossing source holds until the echoed reset shows that its
       receiver is stopped. Minimum reset lengths are stated in the plan.
     - cluster testbench, ``reset_pclk`` and ``reset_hclk`` runs at the
       minimum reset lengths with transfers in flight; own crossing check
       (``make crossing-check``) on every run of that bench, which fails
       when a source changes in reset before the echo or a held word
       changes before its acknowledge; sign-off crossings check, on
       structure only, which leaves the data's stability to the bench
     - closed, ``cluster_mutants_5``
   * - R22
     - A pending bifurcation was applied on entry to Disabled and cut off
       the disable sequence, the TS1 with Disable Link and the EIOS.
     - serious
     - Disabled counts as quiescent only once its EIOS has been sent and
       its lanes are in electrical idle.
     - tile testbench, ``disabled`` run with a bifurcation write pending
       while a link in L0 is directed to Disabled
     - closed, the run passes

Findings during implementation
------------------------------

These faults were found by reading the RTL against the specification and by
the tile testbench, after the review. Each was fixed in the RTL and the
specification, and the tile testbench covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - failing case
     - fix
   * - I1
     - The tile left L0 at Gen3+ without an EDS token, so the partner saw a
       framing error before the first ordered set.
     - The tile closes its own data stream with an EDS token in the last
       word of the last data block.
   * - I2
     - ``ll_tx_os_req`` stayed high one cycle after ``ll_link_up`` fell.
     - The request falls with link-up.
   * - I3
     - A width change through Configuration raised a second link-up event,
       and a link that dropped to Detect from Configuration raised none.
     - Link events pair up through a was-up flag.
   * - I4
     - A late SKP acknowledge shortened the next SKP interval below 370
       blocks.
     - The block count restarts when a set is sent.
   * - I5
     - A held ``cfg_hot_reset`` cycled the link through Hot Reset, Detect
       and training.
     - Hot Reset and Detect.Quiet are held while the bit is high.
   * - I6
     - A bifurcation applied just after a link reached Detect.Quiet moved
       ``pipe_rate`` while the link's last words were still leaving.
     - Quiescence needs eight idle cycles at Gen1.
   * - I7
     - ``ll_rx_valid`` stayed high up to two cycles after ``ll_link_up``
       fell.
     - The receive output register is gated by the next link-up value.
   * - I8
     - After a downgrade, lanes idle since the previous Configuration still
       held old TS1, so an up-configure settled at the old width.
     - Electrical idle restarts a lane's counts, and Linkwidth.Start counts
       only holds that arrive after entry.
   * - I9
     - A link trained narrower than its target reran Configuration on every
       Recovery.
     - Configuration is rerun only for a new target width.
