Brezice-LTSSM plan
==================

Brezice-LTSSM trains the 64 lanes of a PCIe Gen5 switch port cluster and
carries their data between the PHY and the link layer. It is built in ASAP7 at
two levels. The tile, ``brezice_tile``, serves one group of eight lanes with
up to four links and is hardened once. The cluster top, ``brezice_cluster``,
places the tile eight times in a row along the PHY edge and adds the AHB-Lite
register file for all 32 links, a shared timeout prescaler, the reset
synchronizers, the interrupt and a buffer at each of its ports. The lanes run
on ``pclk`` at 1.0 GHz, the 32 GT/s line rate over a 32-bit PIPE word. The
register file runs on ``hclk`` at 500 MHz, asynchronous to ``pclk``. The
design has about 222,000 placed instances and no macros.

Ports, registers and link training are specified in *Brezice-LTSSM interface*,
called the interface specification below. Sizes in this document are estimates
until synthesis counts them. Synthesis figures are recorded in the run
records.

Tile
----

The tile contains eight lane receivers and eight lane transmitters in columns
above their PIPE pins, a crossbar between physical lanes and logical slots,
and the control, which is a bank of four LTSSMs and the consensus arbiter.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - instances (estimate)
     - function
   * - ``lane_rx`` x8
     - 10,400
     - PIPE receive register, Gen1/2 and Gen3+ descramblers, ordered-set
       detection, TS1 and TS2 field capture, count of equal TS in a row,
       registered lane result
   * - ``lane_tx`` x8
     - 5,600
     - TS1, TS2, EIEOS, EIOS, SDS and SKP words from the link's transmit
       command, data and idle words, the EDS token, scrambler, PIPE
       transmit register
   * - ``lane_crossbar``
     - 4,000 at 8 sources
     - steering of 35-bit lane words (data, sync and valid) between physical
       lanes and logical slots in both directions, reversal included
   * - ``ltssm_bank``
     - 4,000
     - four ``ltssm`` instances, one per link, and the per-lane and per-link
       output registers they share
   * - ``consensus_arbiter``
     - 1,500
     - merges each link's lane results, assigns link and lane numbers,
       detects reversal, settles width
   * - tile top
     - 500
     - boundary registers, the four clock muxes, clock gate wrappers, reset
       distribution, per-lane copies of the transmit commands

Bifurcation is x8, 2 x4 or 4 x2. Link ``k`` of width ``w`` owns logical slots
``k*w`` to ``k*w+w-1``. The control builds the crossbar selects from the
steering value, the bifurcation in force and each link's reversal. With
``STEER_SOURCES`` below 8, each slot's multiplexer has only the inputs that
the reachability rule allows (interface specification, section Bifurcation and
steering). The rule is one function in ``brezice_pkg``, used by both the
crossbar and the arbiter. At 4 sources the select multiplexers are 4:1 in
place of 8:1 and the registers are unchanged, and throughput is the same
across the range.

The control and the datapath meet at the signals below. Their types are in
``brezice_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - signal
     - from, to
     - content
   * - ``tx_cmd[4]``
     - control, tile top
     - per link, what its lanes send for the word offered at ``ll_tx`` in
       this cycle or in its place (``tx_cmd_t``). The kind is data in
       every cycle in which ``ll_tx_ready`` is high, and in the cycles of
       idle words and of the EDS token, which a flag of the command marks.
   * - ``lane_ctrl[8]``
     - control, lane units
     - per physical lane: active, link, logical lane number and rate
       (``lane_ctrl_t``)
   * - ``sel_rx[8]``, ``sel_tx[8]``
     - control, crossbar
     - physical lane feeding each logical slot, and logical slot feeding
       each physical lane, 3 bits each
   * - ``rx_slot_en[7:0]``
     - control, tile top
     - the slot lies within the width of its link, registered
   * - ``rx_slot_up[7:0]``
     - control, tile top
     - the next value of ``ll_link_up`` of the slot's link, taken before
       the LTSSM's output register
   * - ``lane_result[8]``
     - ``lane_rx``, arbiter
     - per physical lane: held TS and its fields, idle, EIOS seen,
       electrical idle, receiver detected (``lane_result_t``)

Receive pipeline
~~~~~~~~~~~~~~~~

A word present at ``pipe_rx_*`` in cycle *t* is first present at ``ll_rx_*``
in cycle *t* + 5.

===== ====================================================================
stage work
===== ====================================================================
R1    PIPE receive register: data, sync, valid, electrical idle, detected
R2    descramble with the mask computed a cycle ahead from the LFSR, block
      type
R3    descrambled word ``{valid, sync[1:0], data[31:0]}``. Ordered-set
      detection and TS capture read this stage and register the lane result.
R4    crossbar select per logical slot, registered
R5    ``ll_rx_*`` output register, with ``ll_rx_valid`` = R4 valid and
      ``rx_slot_en`` and ``rx_slot_up``, so it changes with ``ll_link_up``
===== ====================================================================

At Gen1/2 a SKP symbol leaves the LFSR unchanged. The mask of the second
symbol of a word is therefore chosen in R2 from two candidates by the first
symbol's K flag and code. The crossbar carries the valid bit with the data and
sync bits of its lane, because the valid gaps of different lanes fall in
different cycles.

Transmit pipeline
~~~~~~~~~~~~~~~~~

A word accepted at ``ll_tx_*`` in cycle *t* is present at ``pipe_tx_*`` in
cycle *t* + 4.

===== ====================================================================
stage work
===== ====================================================================
T1    ``ll_tx_*`` input register per slot. Per physical lane, the command
      and ``ll_tx_ready`` of the lane's link are copied, with the lane's
      ``active`` bit.
T2    crossbar select per physical lane, registered. The lane's command and
      ready bit are registered once more to stay beside its word. A lane
      outside the link's set is given electrical idle.
T3    ``lane_tx`` forms the word: ordered-set word, data, idle word, EDS
      token or gap
T4    scrambled word in the PIPE transmit register. ``pipe_tx_valid`` is
      low for a gap or electrical idle, ``pipe_tx_elecidle`` high for
      electrical idle.
===== ====================================================================

The command for a cycle is registered together with ``ll_tx_ready`` for that
cycle, and both travel through T1 and T2 beside the word. ``lane_tx`` needs
the ready bit because it sends an idle word in a data cycle with ready low,
whatever ``ll_tx_valid`` says. A cycle is a data slot, an idle word, an
ordered-set word, a gap or electrical idle. An accepted word therefore cannot
be displaced on its way to ``pipe_tx_*``.

Control pipelining
~~~~~~~~~~~~~~~~~~

All tile inputs go first to a flop in the tile top, and all tile outputs come
from flops. The exceptions are the clocks, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, which comes from its chain's lockup latch.
``pipe_rx_*`` is registered in R1 inside ``lane_rx``.

Each LTSSM drives up to eight lanes. Its state is registered once per physical
lane in ``lane_ctrl``, and no LTSSM register fans out to the lane columns
directly. The per-link commands are copied per lane in T1 and T2. Lane results
reach the arbiter over two registered stages, the first in ``lane_rx`` and the
second at the arbiter's input, and the arbiter registers its per-link summary
once more. Changes that an LTSSM makes to its lane set and numbering also
take several cycles to show in the summary. An LTSSM therefore ignores lane
results at the start of each state, for the time given in the interface
specification under States. The crossbar selects and ``lane_ctrl`` are
registered and change only while the link concerned is outside L0.

A lane takes up or drops its link's command only at the first word of an
ordered set or Gen3+ block, at a Gen1/2 data word or at electrical idle. The
membership bit that T1 keeps per lane follows ``active`` at those words and
holds between them, so a lane that joins starts with a whole set and a lane
that leaves finishes the set in flight. A leaving lane follows its own link's
command until then, so its last word is never later than the link's.

An LTSSM changes its rate only after its command has been electrical idle for
eight cycles, when the words before the idle have left T1 to T4. It counts as
quiescent for a bifurcation or steering change only after the same eight
cycles, and in Detect.Quiet only once its rate is back at Gen1, so a new
value never moves a lane, or changes its rate, under words that are still in
T1 to T4.

Cluster top
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - place
     - function
   * - ``ahb_slave``
     - north centre
     - AHB-Lite decode, wait states, ERROR responses, access pipeline to the
       slices and back
   * - ``reg_slice`` x8
     - above its tile
     - configuration, status and events of the tile's four links, and the
       crossings between ``hclk`` and ``pclk``
   * - ``timeout_prescaler``
     - north centre
     - programmable count of ``pclk`` cycles, one ``timeout_tick`` pulse to
       all tiles
   * - ``reset_sync``
     - north centre
     - ``prst_n`` synchronizer, and each domain's reset synchronized into
       the other and echoed back
   * - ``irq_combine``
     - north centre
     - registered OR of the slices' enabled events, level ``irq`` on
       ``hclk``
   * - port buffers
     - south and north strips
     - one buffer at each cluster signal port, beside the port

The slices span the width of the cluster, about 1 mm. Accesses are therefore
pipelined from ``ahb_slave`` to the slices and back. A read passes the
address register and decode in ``ahb_slave``, the slice select register, the
slice's request register, its read data register and ``ahb_hrdata``, which
gives the wait states of the interface specification. A write is answered as
soon as it is decoded, and its data reaches the slice through the select and
request registers after the answer. The prescaler's tick and the
synchronized ``pclk`` reset also run from the centre to all slices, and each
slice registers them before its tile so that the long run has a whole cycle.
Synthesis keeps these registers and the access registers of each slice
apart, although two slices share a clock group.

Clocks
------

================= ======== ================================= ================================
clock             period   source                            drives
================= ======== ================================= ================================
``pclk``          1.0 ns   PHY, centre of the south edge     tiles, ``pclk`` side of the
                                                             slices, prescaler, ``reset_sync``
``hclk``          2.0 ns   chip fabric, north edge centre    ``ahb_slave``, ``hclk`` side of
                                                             the slices, ``irq_combine``,
                                                             ``reset_sync``
``tclk0`` to      10 ns    chip test controller, north edge  phase group G of the tiles and
``tclk3``                  centre                            of the top, in shift and capture
================= ======== ================================= ================================

``pclk`` and ``hclk`` are asynchronous. ``tclkG`` rises at 2.5 x G ns in each
10 ns period, and the four test clocks are related clocks of fixed phase. No
clock in the design is divided. The timeout prescaler makes a one-cycle enable
pulse on ``pclk``, not a clock, and no port runs on a derived clock.

================ =============================== =============== ==============
mode             clocks                          ``test_mode``   ``scan_en``
================ =============================== =============== ==============
``func``         ``pclk``, ``hclk``              0               0
``shift``        ``tclk0`` to ``tclk3``          1               1
``capture``      ``tclk0`` to ``tclk3``,         1               timed input
                 still staggered
================ =============================== =============== ==============

Clock muxes
~~~~~~~~~~~

The flops of each level are split into four phase groups. Each flop is clocked
through the clock mux of its group, which selects ``tclkG`` while
``test_mode`` is 1. Under test no flop runs on ``pclk`` or ``hclk``. The PHY
does not run under test, and ``pclk`` is not needed then. The library has no
clock mux cell, so the mux wrapper is an ``AO22x2`` cell with an inverter on
``test_mode``. It switches cleanly only because ``test_mode`` changes while
all clocks are stopped.

The tile has four muxes, ``clk_group[g]`` = ``test_mode`` ? ``tclkG`` :
``pclk``, at the centre of the north edge below the clock pins. Group ``g``
holds ``lane_rx`` and ``lane_tx`` of lanes 2g and 2g+1, the crossbar registers
of slots 2g and 2g+1 and ``ltssm`` g. The arbiter's registers and the bank's
shared registers go in the group of the lane, slot or link they serve.
Registers that serve none go in group 0 unless the balance needs otherwise.
The groups are equal in flop count within 1%. Modules that span groups take
``clk_group[3:0]``, others a single clock.

The top has one mux for each functional clock and phase group, four on
``pclk`` and four on ``hclk``. The top's groups are sized so that each phase
group of the whole cluster, eight tiles included, holds the same number of
flops, which also makes the 16 cluster chains equal. The tiles' group 0 is the
largest (1,496 flops against 1,486 to 1,490), so the top's group 0 is the
smallest. The ``hclk`` and ``pclk`` sides of a slice (299 and 153 flops) are
assigned to groups separately:

.. list-table::
   :header-rows: 1

   * - group
     - ``hclk`` side
     - ``pclk`` side
     - top's flops
     - cluster's flops
   * - 0
     - slice 0
     - slices 0 to 3
     - 911
     - 12,879
   * - 1
     - slices 1 and 2
     - slices 4 and 5, prescaler
     - 954
     - 12,874
   * - 2
     - slices 3 and 4, prescaler, ``reset_sync``, ``irq_combine``
     - slices 6 and 7, ``reset_sync``
     - 977
     - 12,873
   * - 3
     - slices 5 to 7, ``ahb_slave``
     -
     - 988
     - 12,876

The counts are those of synthesis at ``STEER_SOURCES`` = 4.

In ``func`` all four group trees of the tile carry ``pclk`` and are balanced
as one clock. In ``capture`` a functional path between groups is timed between
two phases. The shortest is from ``tclk3`` to ``tclk0``, 2.5 ns less the 200
ps uncertainty, which paths built for a 1 ns or 2 ns cycle meet easily. The
hold edge of such a path lies at least 2.5 ns before its launch edge, and
these paths carry no hold risk.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells behind a wrapper. Each gate takes its clock from its
group's mux and serves one group only. Its test enable is driven by
``scan_en``, which opens all gates in ``shift``, and all flops shift on each
edge of their phase. No gate is enabled from a counter to divide its clock.

Resets
------

Flops have a synchronous reset or none. All flops can then be scan flops,
since the ASAP7 library has no scan flop with an asynchronous reset.

================ ======= ================================================ =========================================
signal           clock   made by                                          meaning
================ ======= ================================================ =========================================
``prst_n``       none    port, asynchronous, active low                   reset of the ``pclk`` domain
``p_rst``        pclk    ``prst_n`` through a three-flop synchronizer     ``pclk`` domain in reset, drives the
                         (synchronizer wrapper, no asynchronous reset)    tiles' ``prst_n``
``hresetn``      hclk    port, active low, deasserted on an ``hclk`` edge reset of the ``hclk`` domain
``h_rst``        hclk    ``!hresetn``, registered once                    ``hclk`` domain in reset
``h_rst_p``      pclk    ``hresetn`` through a two-flop synchronizer      ``hclk`` domain in reset, seen on ``pclk``
``p_rst_h``      hclk    ``p_rst`` through a two-flop synchronizer and    ``pclk`` domain in reset, seen on ``hclk``
                         a register
``h_rst_echo``   hclk    ``h_rst_p`` through a two-flop synchronizer      the ``pclk`` side has seen ``h_rst``
``p_rst_echo``   pclk    the synchronizer output of ``p_rst_h`` through   the ``hclk`` side has seen ``p_rst``
                         a two-flop synchronizer
================ ======= ================================================ =========================================

``hresetn`` has no synchronizer, because AMBA releases it on an ``hclk`` edge
and the master may start a transfer in the next cycle. It is timed as a
synchronous input, and the first address phase after it rises is accepted.
``ahb_slave`` and ``irq_combine`` take it directly as their reset. The rest of
the ``hclk`` side uses ``h_rst`` and leaves reset one cycle later, before the
first access reaches a slice.

Inside the tile, the tile top registers ``prst_n`` and distributes an
active-high synchronous ``rst``, which each unit registers once more. Units
therefore see ``rst`` one or two cycles after the tile's ``prst_n``. All tile
outputs hold their reset values within ten ``pclk`` cycles after ``prst_n``
falls at the cluster, counting the three synchronizer stages, the slice
register, the tile's input register, the unit's stage and the output register.
Data words in the pipelines have no reset. Their valid bits do.

Crossings
~~~~~~~~~

All crossings between ``hclk`` and ``pclk`` are in the cluster top, in the
slices and at the prescaler.

.. list-table::
   :header-rows: 1
   :widths: 26 12 26 18 18

   * - crossing
     - direction
     - carried as
     - source cleared by
     - receiver held in reset by
   * - tile configuration: TILE_CFG, TILE_STEER, the four LINK_CTRL and a
       retrain bit per link
     - ``hclk`` to ``pclk``, per slice
     - one held word, a request toggle, an acknowledge toggle back
     - ``h_rst`` and ``h_rst_echo``
     - ``p_rst`` or ``h_rst_p``
   * - PRESCALE, TRAIN_CTRL
     - ``hclk`` to ``pclk``, to the prescaler and to the slices'
       ``cfg_fast_train``
     - as the tile configuration
     - ``h_rst`` and ``h_rst_echo``
     - ``p_rst`` or ``h_rst_p``
   * - tile status: TILE_STS and LINK_STS contents
     - ``pclk`` to ``hclk``, per slice
     - one held snapshot, a request toggle, an acknowledge toggle back
     - ``p_rst`` and ``p_rst_echo``
     - ``h_rst`` or ``p_rst_h``
   * - link events
     - ``pclk`` to ``hclk``, per slice
     - one toggle per event bit, flipped by each ``evt_link_up`` or
       ``evt_link_down`` pulse
     - ``p_rst`` and ``p_rst_echo``
     - ``h_rst`` or ``p_rst_h``

The acknowledge toggles are sources in their domain and follow the same rules.
A receiver is the synchronizer with its control and last-seen flops.

Receivers are held in reset while either domain is in reset. On release each
receiver's last-seen flop loads from its synchronizer, so a toggle that
changed during the reset is not taken as a request or an event.

Sources are not cleared by the reset of their domain alone. Each keeps its
held data and toggles until the reset has reached its receiver and stopped it,
which its domain sees as the echo. Otherwise a word could be loaded partly old
and partly reset, and a cleared event toggle would raise a false interrupt.

``reset_sync`` registers the combinations that the ``hclk`` side of the
crossings uses: the receiver hold, the source clear (``h_rst`` and
``h_rst_echo``) and the send hold. Each slice and the prescaler register the
``pclk`` combinations locally from ``p_rst``, ``h_rst_p`` and ``p_rst_echo``.
The ``pclk`` sources therefore clear one cycle after their condition, and the
``hclk`` receivers are held for one cycle after ``p_rst_h`` falls to cover
that cycle.

A source sends only while its receiver is out of reset. An ``hclk`` source
waits while ``p_rst_h`` or ``h_rst_echo`` is high, and a ``pclk`` source waits
while ``h_rst_p`` or ``p_rst_echo`` is high. The echo of the source's own
reset is needed because the receiver leaves reset a few cycles after the
source does, and a toggle sent earlier would be loaded into the last-seen flop
and lost.

Configuration. Each slice moves its tile's whole configuration as one word.
The retrain bit of a link is set by a write of 1 to LINK_CTRL.retrain since
the last transfer, and becomes one ``cfg_retrain`` pulse. Writes made while a
transfer is in flight are merged into the next one. The ``pclk`` copy, which
drives the tile's ``cfg_*`` inputs, is reset only by ``p_rst`` and survives
``hresetn``. ``cfg_valid`` is cleared by ``p_rst`` and set once both the
tile's configuration and the PRESCALE and TRAIN_CTRL word have been loaded
after it, so that no link trains on a stale ``cfg_fast_train`` or tick
period. The configuration is sent whenever the ``pclk`` domain leaves reset,
and the register file's reset values are sent when ``hresetn`` rises, in both
cases like a normal write.

Status. Each slice snapshots its tile's status on ``pclk`` into the held word
and toggles the request. The ``hclk`` side loads it and toggles the
acknowledge, which starts the next snapshot. After either reset the ``pclk``
side starts the loop again with a new snapshot once its receiver is out of
reset. The ``hclk`` copy is cleared with its receiver. A read between the end
of a reset and the first snapshot after it returns the reset state of the
tile: Detect.Quiet, width 0, Gen1, nothing pending, ``cfg_valid`` 0. The first
snapshot arrives about eight ``hclk`` cycles after the release.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``prst_n`` must be held low for at least 16 ``pclk`` cycles, and ``hresetn``
for at least 8 ``hclk`` cycles. Both clocks must run during either reset,
because the echo passes through the other domain. At the tile alone,
``prst_n`` is held low for the same 16 cycles.

The lengths follow from the crossing rules. A two-flop synchronizer takes at
most three cycles of its destination clock. For the ``pclk`` reset, counted
from the edge at which ``p_rst`` rises:

#. The synchronizer of ``p_rst_h`` rises within 6 ns and ``p_rst_echo``
   within 9 ns.
#. The slices register the source clear, and the ``pclk`` sources clear by
   11 ns.
#. Their cleared toggles pass the ``hclk`` synchronizers by 17 ns.
#. The ``hclk`` receivers must still be in reset in the cycle after that.
   They leave it two ``hclk`` cycles after the synchronizer of ``p_rst_h``
   falls, at least 6 ns after ``p_rst`` falls.

``p_rst`` must therefore stay high for at least 13 ns. The three-flop
synchronizer shortens the pulse by at most one cycle, so 16 cycles at
``prst_n`` leave two cycles of margin.

For the ``hclk`` reset, counted from the ``hclk`` edge at which ``hresetn``
falls, ``h_rst_p`` rises within 3 ns and ``h_rst_echo`` within 8 ns. The
registered source clear acts at 12 ns, and the cleared values pass the
``pclk`` synchronizers by 15 ns. The ``pclk`` receivers, held through a
register in each slice, leave reset at least 2 ns after ``hresetn`` rises.
``hresetn`` must therefore be low for at least 14 ns, seven ``hclk`` cycles,
and eight cycles leave one cycle of margin.

Reset of the pclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``hclk`` side treats the ``pclk`` domain as in reset while ``p_rst_h`` is
high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - while ``pclk`` is in reset
     - after release
   * - PIPE
     - ``pipe_tx`` in electrical idle with valid low, ``pipe_rate`` Gen1,
       ``pipe_eq_req`` low. ``pipe_rx_*`` is ignored.
     - All LTSSMs stay in Detect.Quiet until the resent configuration is
       loaded and applied, then train from Detect.
   * - link layer
     - ``ll_tx_ready``, ``ll_tx_os_req``, ``ll_rx_valid`` and
       ``ll_link_up`` low. No word is accepted or delivered.
     - Words flow again once a link reaches L0.
   * - configuration
     - AHB writes go into the register file and are held. The tile's
       ``cfg_*`` inputs and ``cfg_valid`` are cleared.
     - The whole configuration, PRESCALE and TRAIN_CTRL included, is sent.
       Its load sets ``cfg_valid``. The bifurcation and steering apply at
       once, because all LTSSMs are in Detect.Quiet.
   * - status
     - Reads of TILE_STS and LINK_STS end with ERROR.
     - Reads return the tile's reset state until the first snapshot.
   * - events, ``irq``
     - LINK_EVT, LINK_EVT_EN and ``irq`` keep their values. A link lost to
       the reset raises no link-down event.
     - Events are recorded again.
   * - other registers
     - read and written as usual
     -

Reset of the hclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - interface
     - while ``hresetn`` is low
     - after release
   * - AHB-Lite
     - No transfer is taken. ``ahb_hreadyout`` is high and ``ahb_hresp``
       OKAY.
     - The first address phase is accepted.
   * - ``irq``
     - low
     - follows LINK_EVT and LINK_EVT_EN, both cleared
   * - configuration
     - The tile keeps the configuration in force, and ``cfg_valid`` stays
       high. Nothing is sent.
     - The register file's reset values are sent. A bifurcation or steering
       value that differs from the one in force is pending until all LTSSMs
       of the tile are quiescent. The LINK_CTRL reset values act at once. A
       Disabled link is released, and a target rate above the rate in use
       can start a speed change. PRESCALE returns to 999999 and fast_train
       to 0.
   * - status
     - Snapshots stop.
     - Reads return the tile's reset state until the first snapshot.
   * - events
     - Events are not recorded.
     - Events are recorded again.
   * - PIPE, link layer
     - Links run on unchanged.
     - Links change only as the resent configuration directs.

When both resets are asserted, as at power-up, all crossings are cleared. They
may be released in either order. The configuration is sent once both domains
are out of reset, and the LTSSMs wait in Detect.Quiet until it is loaded.

Test
----

``test_mode`` is static and changes only while all clocks are stopped.
``scan_en`` is 1 in ``shift``. In ``capture`` it is an input launched by
``tclk0``, and its tree must reach all scan enables and clock gate test pins
before the next phase edge, within 2.5 ns less the 200 ps uncertainty, across
the 1,048 um width of the cluster.

Each tile's flops form the four phase groups described under Clocks. Each
group holds four scan chains. A tile therefore has 16 chains, chain ``c`` in
group ``c div 4``, equal in length within 1%. No chain crosses phase groups.
Each chain ends in a lockup latch that is transparent while its clock is low,
so the next segment, on another branch of the same phase, gets half a period
of hold margin. Synthesis maps the flops to plain flops. The flow swaps them
to ``SDFH`` cells after the floorplan and stitches each group by location
after global placement. Synchronizer stages are stitched in order and no chain
ends on a first stage. A first stage then drives only its second stage.

The cluster has 16 chains. Chain ``c`` runs from ``scan_in[c]`` through the
top's own segment of group ``c div 4``, then through chain ``c`` of tiles 0 to
7, to ``scan_out[c]``. The top's flops are split into four groups in the same
way, and its segments also end in a lockup latch. Tile scan inputs are at the
west end of the north edge and scan outputs at the east end, and each hop from
tile to tile crosses one channel.

A tile chain holds 370 to 373 of its 5,943 flops, and the
top's segments 228 to 247. A cluster chain is then about 3,220 flops, and a
load at 100 MHz takes about 32 us.

Capture edges follow the same stagger as shift, ``tclk0`` first. A path from
group ``g`` to a later group therefore captures the value that group ``g`` has
just captured, and pattern generation must use the same clock order.

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is a 2:1 rectangle with its long side on the PHY edge, about 124 x 62
um (estimate, derived under Sizes and budgets). The PIPE pins are on the south
edge in the PHY's lane order, lane 0 at the west end, each lane's pins in its
eighth of the edge (15.5 um). ``lane_rx`` and ``lane_tx`` of lane ``l`` form a
column above its pins in the southern 60% of the height (37 um). The lane
units hold 16,000 of the tile's 26,000 instances (62%), and a column of half
the height would place them at about 70% local utilization. The crossbar is a
band above the columns. ``ltssm_bank`` and ``consensus_arbiter`` sit at the
centre of that band, so no link is more than half a tile width from its lanes.
The crossbar, the control block and the tile's own registers are placed in one
shared region from the top of the columns to the north edge. In separate
regions the placer spread each unit without regard to the other, and both
packed the band's centre to about 100% cell density (run tile_route_2).

The north edge carries ``ll_*`` in logical slot order, slot 0 at the west end,
then configuration and status. The clocks are at the centre of the north edge
with the four clock muxes below them. Scan inputs are at the west end and scan
outputs at the east end. The flow places the pins by script from port queries.

The north edge has 760 pins and the south edge 624. At the M5 pitch of 48 nm a
124 um edge has 2,583 tracks. The pins take 29% and 24% of them.

The tile routes signals on M2 to M6 and has its supply pins on M6. The grid
takes vertical tracks exactly where the crossbar runs from south to north, so
the crossbar band is judged on the global-route congestion map before the
straps are fixed. The strap pitch is set from the measured drop.

Cluster floorplan
~~~~~~~~~~~~~~~~~

Tile ``t``, serving PHY lanes ``8t`` to ``8t+7``, is placed at the ``t``-th
position from the west, in a row above a south strip of about 3 um, with 8 um
channels between tiles (the limit is 10 um). The north strip, about 15 um,
holds ``reg_slice`` ``t`` above tile ``t`` and the central units at the
middle. The cluster is about 8 x 124 + 7 x 8 = 1,048 um wide and 3 + 62 + 15 =
80 um high (estimate).

Each ``pipe_*`` port lies directly below its tile pin and each ``ll_*`` port
directly above, with its buffer beside it. ``pclk`` comes from the PHY, so its
port is at the centre of the south edge. It rises through the channel between
tiles 3 and 4 to a balanced trunk in the north strip. ``hclk``, ``tclk0`` to
``tclk3``, AHB-Lite, the resets and the test ports are at the centre of the
north edge.

Over the tiles the cluster routes signals only on M7. Its grid runs M7 straps
onto the tiles' M6 supply pins, and M8 and M9 carry power only. VDD and VSS
bumps alternate at a 50 um pitch over the whole cluster. Each bump has a pad
about 20 um across and feeds M9 at the points where M9 straps pass under the
pad. The sign-off configuration lists these points as the power sources.

The top's logic is about 14,000 instances by the first estimate. About 9,800
of them are port buffers, one at each signal port, and the eight slices hold
about 400 flops each. The count may therefore rise once synthesis counts the
slices. These cells fill less than a fifth of the north strip (15,700 um\
:sup:`2`), which leaves room for that growth. Synthesis figures are recorded
in the run records.

Sizes and budgets
-----------------

The targets are met at the slow corner (SS, 0.63 V, 100 C) with 5% derates
early and late on cells and nets, and hold also at the fast corner. Setup
uncertainty is 30 ps on ``pclk``, 60 ps on ``hclk`` and 200 ps on the test
clocks, and hold uncertainty is 8 ps.

Tile outline
~~~~~~~~~~~~

Utilization is the routed database's cell area, taps included, over the core,
and the target is 57%. Synthesis maps to plain flops and the scan swap
enlarges them later. The trial outline therefore counts each flop as
``SDFHx1`` (0.3645 um\ :sup:`2`) and adds 15% for the clock tree and repair.
The flop count below is estimated from the registers of each unit.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - unit
     - flops
     - basis
   * - ``lane_rx`` x8
     - 2,600
     - 325 per lane: R1 to R3, two LFSRs and the mask computed ahead, TS
       capture and count, lane result
   * - ``lane_tx`` x8, with the per-lane command copies
     - 1,580
     - about 125 per lane for T3, T4 and two LFSRs, and 72 for the command
       at T1 and T2
   * - ``lane_crossbar``
     - 1,120
     - R4, R5, T1 and T2, 8 x 35 bits each
   * - ``ltssm_bank``
     - 850
     - about 150 per LTSSM (state, timers, ordered-set and SKP counters,
       command) and the shared output registers
   * - ``consensus_arbiter``
     - 500
     - second stage of the lane results, merged link results, numbering
   * - tile top
     - 80
     - configuration and acknowledge inputs, reset stages
   * - total
     - about 6,700
     -

The trial outline is then:

#. flops: 6,700 x 0.3645 = 2,440 um\ :sup:`2`
#. other cells: 19,300 at a mean of about 0.07 um\ :sup:`2`, which is
   1,350 um\ :sup:`2`
#. with 15% for tree and repair: 3,790 x 1.15 = 4,360 um\ :sup:`2`
#. core at 57%: 7,650 um\ :sup:`2`, a 2:1 rectangle of about 124 x 62 um

The mean of the other cells is the estimate with the least support. At 0.08
um\ :sup:`2` the outline grows to about 128 x 64 um. The outline is fixed at
RTL freeze from the first routed pass. Synthesis figures are recorded in the
run records.

The first routed tile (run ``tile_final_1``) holds 5,470.0 um\ :sup:`2` of
cells and taps in a 144.18 x 72.09 um die, 55.08% of its core. At 57% it
needs a core of 9,597 um\ :sup:`2`. The smallest 2:1 die on the kit's rows
and sites that stays at or below 57% is 142.02 x 71.01 um, with a 139.86 x
68.85 um core at 56.8%. That outline is the one given for the limits at RTL freeze. The
layouts of the first full pass still use the 144.18 x 72.09 um die.

The repair on the routed tile (run ``tile_eco_1``) brought the cells and taps
to 5,490.4 um\ :sup:`2`, 55.28% of the present core. In the 139.86 x 68.85 um
core that would be 57.02%, and the next 2:1 die, 142.56 x 71.28 um with a
140.40 x 69.12 um core, gives 56.6%.

Since the tile holds its inputs for data 40 ps early (Port budgets), the
routed tile of run ``tile_signoff_8`` holds 5,619.2 um\ :sup:`2` of cells and
taps, 56.58% of the present 142.02 x 69.93 um core. No smaller 2:1 die stays
at or below 57%: the next one down, 143.64 x 71.82 um with a 141.48 x 69.66
um core, gives 57.02%. The 144.18 x 72.09 um die of the layouts is therefore
the outline for the limits.

The floorplan script sets this outline as fixed figures, a 144.18 x 72.09 um
die (10,393.9 um\ :sup:`2`, the limits' ``die_area_um2`` goal of at most
10,394) around a 142.02 x 69.93 um core with a margin of four rows, so a new
synthesis cannot move it. The figures come from the trial rule applied to the
synthesized netlist of the build of ``tile_signoff_9``:

#. cells with every flop counted as ``SDFHx1``: 4,832.8 um\ :sup:`2`
#. with 15% for tree and repair, at 57%: a core of 9,750 um\ :sup:`2`
#. core height rounded up to whole rows of 0.27 um: 69.93 um (259 rows)
#. die height with the margins: 72.09 um, die width twice that, 144.18 um
#. core width rounded down to whole sites of 0.054 um: 142.02 um

Size parameter
~~~~~~~~~~~~~~

``STEER_SOURCES`` is set to 4, the value that comes nearest the planned tile
size. Only the crossbar scales with it, and the whole range moves the placed
tile by about 2,100 instances: 35,826 at 8 and 33,754 at 4. At 4 every
bifurcation and its reversals are still reached, so throughput and training
are unchanged. A steering map outside that set is replaced by the identity.
The tile is about 30% over the first estimate at every value, so the planned
size is corrected to about 33,800 placed instances. The lane receivers and the
consensus arbiter account for most of the difference.

Throughput
~~~~~~~~~~

At Gen5 ``valid`` is low one cycle in 65, so a lane carries 1000 x 64/65 =
984.6 words per 1000 cycles. ``lane_words_per_kcycle`` counts at ``ll_rx_*``
for receive and at ``pipe_tx_*`` for transmit and must be at least 984.

At ``ll_tx_*`` a SKP ordered set replaces one block of four words every 370
data blocks when the link layer acknowledges at once, and 1480 of each 1484
valid slots carry data. The accepted rate is 984.6 x 1480/1484 = 981.96 words
per 1000 cycles, and ``ll_tx_words_per_kcycle`` must be at least 981. A
single window of 1000 cycles can hold 16 gaps and a whole set and count 980.
Both figures are therefore counted over at least 30,000 cycles of L0 and
scaled to 1000 cycles. Over that span the count is within 0.2 of the mean.

Latency
~~~~~~~

The receive path has five registers, R1 to R5, and the limit is six cycles
from presence at ``pipe_rx_*`` to first presence at ``ll_rx_*``. One stage is
spare. It is kept so that the descrambler and the crossbar can be pulled
further apart if timing needs it.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, because the
PHY and the link layer are built to the same insertion delay as the cluster.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - interface
     - cluster
     - tile
     - difference
   * - PIPE input and output delay
     - 0.35 ns
     - 0.42 ns
     - 70 ps for the port buffer and about 3 um of wire
   * - link-layer input and output delay
     - 0.50 ns
     - 0.57 ns
     - 70 ps for the port buffer and about 15 um of wire
   * - tile to top and top to tile (configuration, status, tick, reset)
     - rest of the cycle
     - 0.50 ns
     - the slice register and the wire to the tile pin take 0.50 ns
   * - AHB-Lite input and output delay
     - 1.1 ns on ``hclk``
     -
     -

A ``BUFx4`` at the slow corner takes 40 to 50 ps at these loads in the library
tables, which leaves 20 to 30 ps of each 70 ps difference for the wire and its
derate. Inside the tile a PIPE path has 1.0 - 0.42 - 0.03 = 0.55 ns and a
link-layer path 0.40 ns. On ``hclk`` an AHB-Lite path has 2.0 - 1.1 - 0.06 =
0.84 ns inside the cluster.

The minimum delays are 0 at the cluster's ports. The tile holds its PIPE,
link-layer and cluster inputs for data that arrives up to 40 ps before its
mean register arrival (a minimum input delay of -40 ps), so the hold at
those inputs is repaired inside the tile and not by buffers at the top. In
the cluster the eight tiles take their clocks through different trunk
branches, whose late and early arrivals at the fast corner differed by up
to 34 ps between tiles 0 and 2 (run ``cluster_route_4``). The timing views
carry no derates inside the tile, and the derates raise the hold at its
link-layer inputs by 9 to 10 ps. Flat timing of that run missed hold by
6.6 ps at ``ll_tx_data[250]`` into tile 0, where the tile alone read
+10.5 ps. The cluster's repair likewise holds its scan inputs 30 ps past
their budget, because flat timing counts that budget from the mean test
clock arrival over the tiles' flops too, which lies before the top's own.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits are 350 ps of ``pclk`` insertion within a tile and 595 ps from the
cluster root, and 80 ps of skew within a tile and 100 ps across the cluster.

The trunk runs from the ``pclk`` port up the channel between tiles 3 and 4,
about 72 um, and along the north strip to the clock pin of tile 0, which is
3.5 tile pitches (3.5 x 132 = 462 um) from the centre. The trunk is about 530
um long and costs about 300 ps at the slow corner with double-width M6 and
strong buffers. The tile's tree must therefore stay near 290 ps, and 290 + 300
= 590 ps leaves 5 ps below the cluster limit. This is the tightest clock
budget, and the tile's 60 ps of margin below its own limit cannot be spent.

The trunk arrivals at the eight tiles are balanced within 10 ps. The branches
to tiles 0 and 7 do not share about 180 ps of trunk, and 5% derates early and
late on those branches add 2 x 9 = 18 ps. The tile keeps 60 ps of skew with
derates, and the cluster then has 60 + 10 + 18 = 88 ps against 100 ps. Each of
the four group trees in the tile is balanced from the tile's centre.

The top's own registers hang from four clock muxes fed at the trunk's root,
and chains of SLVT buffers behind each mux bring their mean arrival at the
slow corner to the tiles' registers, less 18 ps on the placement estimate
of the trunk. That estimate put the trunk 15 ps late at the tile pins in run
``cluster_route_4``, where the top's registers, set 16 ps after the match,
ran 32 ps after the tiles' mean and 147.5 ps of skew stood between them and
tile 7. The new offset centres them between the tiles' earliest and latest
registers. The top's registers gain about 24 ps more than the tiles' between
the fast and the slow corner, and the port budgets count from the mean
arrival at the top's registers, so at the fast corner they run about 22 ps
ahead of the tiles. Each tile holds its inputs for data 40 ps early (Port
budgets), which covers that lead, where the same lead repaired at the top
had cost 6,226 hold buffers (run ``cluster_balance_1``).

The routed trunk does not keep the estimate's balance. In run
``cluster_route_4`` the tiles' ``pclk`` pins were reached between 242.2 ps
(tile 7) and 269.5 ps (tile 0) at the slow corner, the middle of early and
late arrival. The incremental global route after the repair had moved nine
trunk nets, one of them the 152 um run that feeds tiles 0 and 1, from M6
to M4. The global-route stage now routes the repaired design afresh, which
keeps every trunk on M5 to M7, and reports any trunk net with more than
20 um below M5. In run ``cluster_route_5`` the pins were reached between
247.7 ps and 262.5 ps, tiles 2 and 3 last, and the skew across the cluster
read 114.8 ps. Each tile keeps 66.8 ps of its own, and the derates on the
200 ps of trunk that two tiles do not share add about 20 ps, so the trunk's
balance and the top's registers have about 13 ps between them. The 88 ps of
the budget above rested on 180 ps of unshared trunk and a 60 ps tile.

Both levels are therefore balanced once more on the routed database, by
threshold swaps in place, before the swap stage's own repairs. The kit's
three flavours of a cell share footprint and pins, so no wire moves and the
route's parasitics still hold. A cell of the ``pclk`` tree turns one flavour
slower where every sink below it clocks early, or faster where every sink
below it clocks late, as long as its subtree stays inside the present spread
of late and early arrivals at the slow corner. In the tile the sinks are the
register clock pins; the tree's cells were all SLVT except the clock muxes,
so mostly the early side moves. In run ``tile_signoff_9`` 209 cells changed
flavour and the tile's skew fell from 72.3 ps to 56.8 ps. In the cluster the
sinks are the top's registers, grouped by their clock mux, and each tile's
``pclk`` pin behind the middle of its own tree's delay. Pairs within one
group are left out, since their common path is long. In run
``cluster_route_6`` 83 cells changed flavour, and the skew across the
cluster read 86.3 ps (114.8 ps in ``cluster_route_5``), between two tiles,
with 51.3 ps of it inside each tile.

The wire estimates of placement and global route do not see the trunks'
double spacing. On the extracted route of run ``cluster_route_2`` the trunk
reached tile 7's ``pclk`` pin 23 ps earlier at the fast corner than on the
placement estimate and 42 ps earlier than on the global route's, while the
slice registers' clock moved by less than 13 ps. The tiles' status outputs
reach the slices' registers with no top cell between, so they lost that much
hold. While the cluster's hold is repaired, the early arrival through the
trunk buffers and wires that feed only tiles is therefore derated to 0.76
(0.95 x 0.8), which covers 32 ps of the 160 ps that tile 7's branch does not
share with the slices.

Each tile clock pin has a trunk buffer of its own straight above it in the
north strip. Before, the last node of the trunk fed two tiles over half a
tile pitch of wire each, and on the route of run ``cluster_route_3`` the
tiles' ``pclk`` pins saw 31 to 77 ps of slew at the fast corner. The tile's
timing views are scalar and had been written for a sharp clock edge, so tile
1, with the slowest edge, clocked its registers about 10 ps later than its
view stated and missed hold at its link-layer inputs. The views are now
written with the slew that the leaf buffers give on the placed trunk, 12 ps
at the slow corner and 8 ps at the fast one, and with no driving cell on any
port, since the cluster's own cells drive the tile pins and their delay is
already counted at the top.

Skew is therefore measured as the latest late arrival at one register less
the earliest early arrival at another, less the difference between late and
early arrival at the last pin that their clock paths share, which is common
path pessimism removal. Within a tile the shared path ends at the tile's
``pclk`` pin. Insertion is the latest late arrival at any register.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the power of the workload, with all 32
links in L0 and scrambled traffic on every lane. Static drop is linear in
current, and the limit is therefore 3% / 1.25 = 2.4% at the workload's power.
The drops of the two levels add, and the limit is shared as 0.4% for the tile
and 2.0% for the cluster, 2.5 mV and 12.6 mV at 0.63 V. An early IR run on the
floorplan with a uniform current map confirms the split before routing. The
shift workload, with half the flops toggling each shift cycle, is held to the
same split. It runs at a tenth of the functional clock rate, and its drop is
expected well below the functional one.

Cell mix
~~~~~~~~

SLVT cells are at most 32% of the cells and hold buffers at most 8% of the
cell area, at each level. In the tile this is about 8,300 SLVT cells and about
350 um\ :sup:`2` of hold buffers, close to 6,000 of the smallest (``HB1xp67``,
0.058 um\ :sup:`2`). The chains are stitched by location within a group and
each chain ends in a lockup latch. Most shift hops are therefore expected to
sit on one clock leaf and need no padding.

Measured figures
----------------

The tile's testbench drives one tile and the cluster's testbench drives the
whole cluster with all 32 links. Each has a workload run with all links in L0
at Gen5 and scrambled traffic on all lanes, which measures throughput and
gives the activity for power. The testbenches print their figures as ``FIGURE
name N`` lines.

============================ ==================================================== ==========
figure                       definition                                           limit
============================ ==================================================== ==========
``lane_words_per_kcycle``    lowest over all lanes and both directions of valid   at least
                             words per 1000 ``pclk`` cycles in L0 at Gen5          984
``ll_tx_words_per_kcycle``   lowest over all links of words accepted at           at least
                             ``ll_tx_*`` per 1000 cycles, with the link layer     981
                             always offering
``rx_latency_cycles``        largest receive latency seen                         at most 6
============================ ==================================================== ==========

The testbench also checks that each word accepted at ``ll_tx_*`` leaves on
``pipe_tx_*`` once and in order.

The project's own scripts measure utilization, insertion delay and skew per
level and across the cluster, the SLVT share, the hold-buffer area, flat
timing across the hierarchy, a shift simulation through all chains on
all phases, and a four-state simulation in which no control output is
unknown after reset.
