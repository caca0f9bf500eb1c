Brezice-LTSSM integration notes
===============================

``brezice_cluster`` is delivered as one hard block for the PHY edge of the
switch. It serves the 64 PHY lanes as eight placements of ``brezice_tile``,
each of eight lanes, and up to 32 links, with an AHB-Lite register file and
one interrupt. Ports, registers and link training are specified in
*Brezice-LTSSM interface*, called the interface specification below, and the
structure, clocking and budgets in *Brezice-LTSSM plan*.

The figures below come from the routed cluster of run ``cluster_route_6``,
its sign-off run ``cluster_signoff_7`` and the tile of run
``tile_signoff_9``, all built at commit 6a078ab. Figures that were measured
on those databases for these notes say how they were measured. Both levels
end SIGNOFF PASS on those files. The build of record, made by ``make signoff``
from an empty build folder at commit ce06847 (run ``make_signoff_2``), has a
tile whose lanes join and leave a link's set only at the start of an ordered
set or block, and a cluster built anew around it. Its ports and outline are
unchanged, and its flat figures are ``pclk`` insertion 559.2 ps and skew
93.5 ps (``cluster_route_8``). The pin arrivals and port slacks below were not
measured again on it. *Brezice-LTSSM results* gives its figures.

Outline
-------

The block is a rectangle with its long side on the PHY edge, which is the
south edge. Tile ``t`` serves PHY lanes ``8t`` to ``8t+7`` and stands at the
``t``-th position from the west, all eight in one row and in orientation R0.
A south strip lies below the row and a north strip above it, which holds the
register slices, the central units and the ``pclk`` trunk.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - size (um)
   * - die
     - 0 to 1,214.244
     - 0 to 92.34
     - 1,214.244 x 92.34
   * - core
     - 1.296 to 1,212.948
     - 1.08 to 91.26
     - 1,211.652 x 90.18
   * - tile ``t``
     - from x\ :sub:`t` = 1.296 + 152.496 t
     - 4.05 to 76.14
     - 144.18 x 72.09
   * - channel between tiles
     -
     - 4.05 to 76.14
     - 8.316 wide
   * - south strip
     - core width
     - 1.08 to 4.05
     - 2.97 high
   * - north strip
     - core width
     - 76.14 to 91.26
     - 15.12 high

The tiles route signals on M1 to M6 and the top routes over them on M7. M8
and M9 carry power only, so no chip signal can cross the block.

Tile
~~~~

The tile die is 144.18 x 72.09 um with its core 1.08 um inside each edge. The
PIPE pins are on the south edge and all other signal pins on the north edge,
all on M5. The supply pins are 13 VDD and 13 VSS straps on M6 across the core
width at a pitch of 5.4 um, onto which the top's M7 straps drop. The x ranges
below are from the tile's own origin, and the cluster adds x\ :sub:`t`.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - count
     - x (um)
   * - PIPE, lane ``l`` of the tile
     - south
     - 78 a lane
     - 1.212 + 17.76 l to 18.732 + 17.76 l
   * - ``scan_in``
     - north
     - 16
     - 1.164 to 3.996
   * - link layer, slots 0 to 3 and links 0 and 1
     - north
     - 294
     - 4.14 to 58.908
   * - configuration, clocks, ``prst_n``, test, status and events
     - north
     - 140
     - 59.10 to 85.068
   * - link layer, slots 4 to 7 and links 2 and 3
     - north
     - 294
     - 85.26 to 140.028
   * - ``scan_out``
     - north
     - 16
     - 140.22 to 143.004

Pins
----

Every ``pipe_*`` and ``ll_*`` pin of the cluster lies directly below or above
the tile pin that it serves, at the same x, so the tile's own pin pattern
repeats at the tile pitch of 152.496 um. Lane and slot buses are packed as the
interface specification gives, and within a lane or slot the bits rise from
west to east. The pins were read from ``6_final.odb`` of ``cluster_route_6``
with OpenROAD. They sit on the die edge, 0.024 x 0.192 um on M5 and 0.032 x
0.192 um on M7.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - x (um)
     - pitch (um)
   * - ``pipe_rx_*``, ``pipe_eq_ack``, ``pipe_tx_*``, ``pipe_rate``,
       ``pipe_eq_req`` of tile ``t``, 624 pins
     - south
     - M5
     - x\ :sub:`t` + 1.212 to x\ :sub:`t` + 143.004, lane ``8t+l`` in the
       17.76 um from x\ :sub:`t` + 1.212 + 17.76 l
     - 0.24, 0.192 in places
   * - ``pclk``
     - south
     - M5
     - 607.116, the middle of the channel between tiles 3 and 4
     -
   * - ``ll_tx_*``, ``ll_rx_*``, ``ll_link_*`` of slots ``8t`` to ``8t+3``
       and links ``4t`` and ``4t+1``, 294 pins
     - north
     - M5
     - x\ :sub:`t` + 4.14 to x\ :sub:`t` + 58.908
     - 0.192, 0.144 in places
   * - the same of slots ``8t+4`` to ``8t+7`` and links ``4t+2`` and
       ``4t+3``, 294 pins
     - north
     - M5
     - x\ :sub:`t` + 85.26 to x\ :sub:`t` + 140.028
     - 0.192, 0.144 in places
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``irq``, ``prst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``tclk0`` to ``tclk3``, ``test_mode``,
       128 pins
     - north
     - M7
     - 598.928 to 615.184
     - 0.128

The per-link ports of link ``4t+k`` (``ll_tx_ready``, ``ll_tx_os_req``,
``ll_tx_os_ack``, ``ll_link_up``, ``ll_link_rate``) lie among the pins of
logical slot ``8t+2k``. The 128 central pins are in the order of the table,
each bus in name order with bit 0 at the west end:

.. list-table::
   :header-rows: 1

   * - ports
     - x (um)
   * - ``ahb_haddr[11:0]``
     - 598.928 to 600.336
   * - ``ahb_hrdata[31:0]``
     - 600.464 to 604.432
   * - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``,
       ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``
     - 604.560 to 605.584
   * - ``ahb_hwdata[31:0]``, ``ahb_hwrite``
     - 605.712 to 609.808
   * - ``hclk``, ``hresetn``, ``irq``, ``prst_n``, ``scan_en``
     - 609.936 to 610.448
   * - ``scan_in[15:0]``
     - 610.576 to 612.496
   * - ``scan_out[15:0]``
     - 612.624 to 614.544
   * - ``tclk0`` to ``tclk3``, ``test_mode``
     - 614.672 to 615.184

Power
-----

VDD and VSS bumps alternate in both directions at a 50 um pitch over the
block, and each bump has a pad about 20 um across. A pad feeds the M9 straps
of its own net that pass under it, and these feed points are the power
sources of the block's sign-off configuration. The bump pattern is centred on
the die, so it must be the same on the chip for the static IR results below
to hold.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bumps
     - 48, in two rows of 24, 24 VDD and 24 VSS
   * - bump centres
     - x = 32.122 + 50 k um (k = 0 to 23), y = 21.17 and 71.17 um
   * - net
     - VDD where row + column is even, so the south-west bump is VDD
   * - feed points
     - 177 on M9, 88 VDD and 89 VSS, four under 33 bumps and three under 15
   * - M9 straps
     - vertical, 1.6 um wide, 5.4 um pitch for each net, VDD and VSS 2.7 um
       apart, y = 4.33 to 86.93 um
   * - M8 straps
     - horizontal, 1.6 um wide, 5.4 um pitch for each net
   * - M7 straps
     - vertical, onto the tiles' M6 supply pins

.. list-table::
   :header-rows: 1

   * - static IR drop
     - share of the 3% limit
     - VDD
     - VSS
     - run
   * - cluster, functional workload
     - 2.0%
     - 1.19%
     - 1.36%
     - ``cluster_signoff_7``
   * - cluster, shift
     - 2.0%
     - 0.276%
     - 0.319%
     - ``cluster_route_6``
   * - tile, functional workload
     - 0.4%
     - 0.311%
     - 0.320%
     - ``tile_signoff_9``

The functional workload of ``cluster_signoff_7`` draws 162.7 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - drives
   * - ``pclk``
     - 1.0 ns
     - south edge, from the PHY
     - the tiles and the ``pclk`` side of the top
   * - ``hclk``
     - 2.0 ns, asynchronous to ``pclk``
     - north edge centre
     - AHB-Lite, the ``hclk`` side of the slices, the interrupt
   * - ``tclk0`` to ``tclk3``
     - 10 ns, ``tclkG`` rising at 2.5 x G ns
     - north edge centre
     - phase group G of the tiles and of the top, in shift and capture

The block has no divided clock and no clock output. ``pclk`` and ``hclk`` are
not used under test.

pclk insertion
~~~~~~~~~~~~~~

The port budgets count from the mean ``pclk`` arrival at the block's
registers, and the PHY and the link layer must be built to the same insertion
delay, or the difference comes out of their side of the budget.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - value
     - limit
     - run
   * - insertion, latest late arrival at any register, flat
     - 569.8 ps
     - 595 ps
     - ``cluster_route_6``
   * - skew across the cluster, flat, common path pessimism removed
     - 86.3 ps (tile 4 late against tile 1 early)
     - 100 ps
     - ``cluster_route_6``
   * - skew inside each tile, flat
     - 51.3 ps
     -
     - ``cluster_route_6``
   * - tile alone, insertion and skew with derates
     - 309.9 ps and 56.8 ps
     - 350 ps and 80 ps
     - ``tile_signoff_9``
   * - arrival at the tiles' ``pclk`` pins, early and late
     - 252.5 to 256.6 ps and 288.9 to 293.7 ps
     -
     - measured on ``cluster_route_6``
   * - mean arrival at the PIPE port registers, inputs and outputs
     - 523.3 ps and 523.2 ps (517.1 to 531.5 ps)
     -
     - measured on ``cluster_route_6``
   * - mean arrival at the link-layer port registers, inputs and outputs
     - 524.9 ps and 522.6 ps (514.5 to 532.2 ps)
     -
     - measured on ``cluster_route_6``
   * - mean arrival at all registers, flat
     - 523.1 ps (356.3 ps at the fast corner)
     -
     - measured on ``cluster_route_6``
   * - mean arrival at the top's own registers, the reference of the
       port budgets at sign-off
     - 520.6 ps
     -
     - measured on ``cluster_route_6``

The arrival at a register is taken midway between its early and late arrival
with the 5% derates, as the constraints take it, and the means are over the
registers named. The port registers are those that a ``pipe_*`` or ``ll_*``
port reaches or is reached from, 2,432 to 2,560 in each group, all inside the
tiles. They were measured with OpenSTA on the flat netlist, the cluster's SPEF
and each tile's own SPEF, in functional mode. With the tiles as their slow
Liberty views and the cluster's SPEF instead, the view gives only the tile's
earliest and latest tree path (237.0 and 264.7 ps, ``tile_signoff_9``), which
puts the tiles' registers between about 508 and 540 ps and their middle at
about 523 ps, in agreement. Sign-off reads the tiles as views, so there the
budgets count from the mean over the top's 1,293 ``pclk`` registers.

The other clocks, measured the same way on the top's own registers of
``cluster_route_6`` at the slow corner, arrive as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival
     - range or note
   * - ``hclk``
     - 492.2 ps over 2,553 registers
     - 502.2 to 509.8 ps at the 98 AHB-Lite port registers
   * - ``tclk0`` to ``tclk3``, capture
     - 513.7, 514.8, 516.3 and 510.0 ps
     - tiles' pins 235.7 to 264.0 ps

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the block, counted from the mean clock
arrival. Minimum delays are 0 at every port, so data at an input may change
no earlier than that mean arrival, and an output's receiver may need no hold
time past it. The flat figures below are the worst slack of each group, in
functional mode, measured on ``cluster_route_6`` against the mean arrival at
all registers. Sign-off with the tiles as views met setup with +54.4 ps in
functional mode (at ``ll_tx_data[468]``) and hold with +6.6 ps
(``cluster_signoff_7``).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
     - flat setup, slow corner
     - flat hold, fast corner
   * - PIPE inputs
     - ``pclk``
     - 0.35 ns
     - +106.8 ps
     - +31.8 ps
   * - PIPE outputs
     - ``pclk``
     - 0.35 ns
     - +223.9 ps
     - +29.6 ps
   * - link-layer inputs
     - ``pclk``
     - 0.50 ns
     - +17.4 ps
     - +29.1 ps
   * - link-layer outputs
     - ``pclk``
     - 0.50 ns
     - +134.7 ps
     - +40.4 ps
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.1 ns
     - +291.3 ps
     - +12.2 ps
   * - AHB-Lite outputs and ``irq``
     - ``hclk``
     - 1.1 ns
     - +622.1 ps
     - +49.9 ps
   * - ``scan_in``, ``scan_out`` in shift and capture
     - ``tclk(c div 4)``
     - 0.25 ns
     -
     -

The sign-off configuration also drives each input through a ``BUFx4`` and
loads each PIPE output with 5 fF and every other output with 10 fF. The
budgets assume the PHY abuts the south edge and the link layer sits close to
the north edge, as the plan's port budgets derive.

Hold at the tile inputs
~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds its PIPE, link-layer and cluster inputs for data that arrives
up to 40 ps before the tile's mean register arrival (*Brezice-LTSSM plan*,
section Port budgets). That margin is spent inside the block, on the spread
of the trunk's branches between tiles and on the derates that the tile's
timing views do not carry, and it is not offered at the cluster's ports. At
the ports the minimum delay stays 0. The flat port hold slacks of 29.1 to
40.4 ps in the table above come from that margin on the ``cluster_route_6``
route, and integration must not count on them, since a rebuilt block can give
less. The worst hold in the block is thinner: +2.8 ps
in the tile (``scan_in[4]`` in shift, ``tile_signoff_9``) and +2.9 ps flat in
every mode (``cluster_route_6``).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion and release
     - minimum length
   * - ``prst_n``, active low
     - ``pclk``
     - asynchronous, through a three-flop synchronizer
     - 16 ``pclk`` cycles
   * - ``hresetn``, active low
     - ``hclk``
     - released on an ``hclk`` edge, timed as a synchronous AHB-Lite input
       with the 1.1 ns budget
     - 8 ``hclk`` cycles

Both clocks must run during either reset, because each domain's reset is
echoed through the other. The resets may be asserted alone or together and
released in either order. The lengths follow from the synchronizer and echo
delays and leave two ``pclk`` cycles and one ``hclk`` cycle of margin
(*Brezice-LTSSM plan*, section Minimum reset lengths). Every tile output
holds its reset value within ten ``pclk`` cycles after ``prst_n`` falls at
the block. In shift and capture the tester drives ``prst_n`` on ``tclk0``
within 0.5 ns of the mean ``tclk0`` arrival.

The effect of each reset at every interface is given in *Brezice-LTSSM
plan*, sections Reset of the pclk domain alone and Reset of the hclk domain
alone. For software the main points are these.

* While the ``pclk`` domain is in reset, reads of TILE_STS and LINK_STS end
  with ERROR, and writes are kept and sent once it leaves reset. The links
  then train again from Detect. A link lost to this reset raises no
  link-down event.
* After ``hresetn`` the register file's reset values are sent to the tiles
  as if written, and links in L0 stay up. A bifurcation or steering value
  that differs from the one in force waits until every link of the tile is
  quiescent, a link held in Disabled is released, PRESCALE returns to 999999
  and fast training is off. Software that wants the links kept as they were
  writes its configuration back.

Scan
----

The block has 16 scan chains. Chain ``c`` runs from ``scan_in[c]`` through
the top's own segment of phase group ``c div 4`` and then through chain ``c``
of tiles 0 to 7, to ``scan_out[c]``, and is clocked by ``tclk(c div 4)``
throughout. Each of the nine segments ends in a lockup latch that is open
while its clock is low, so ``scan_out[c]`` changes only while
``tclk(c div 4)`` is low. The lengths below are shift cycles, one a flop, from
the scan shift simulation of ``cluster_route_6`` and the chain records of its
database. The longest load takes 3,215 cycles, 32.2 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chain ``c``
     - clock
     - top's segment
     - each tile
     - flops
   * - 0, 1, 2
     - ``tclk0``
     - 228
     - 373
     - 3,212
   * - 3
     - ``tclk0``
     - 227
     - 373
     - 3,211
   * - 4, 5
     - ``tclk1``
     - 239
     - 372
     - 3,215
   * - 6, 7
     - ``tclk1``
     - 238
     - 371
     - 3,206
   * - 8
     - ``tclk2``
     - 245
     - 371
     - 3,213
   * - 9, 10
     - ``tclk2``
     - 244
     - 371
     - 3,212
   * - 11
     - ``tclk2``
     - 244
     - 370
     - 3,204
   * - 12, 13
     - ``tclk3``
     - 247
     - 371
     - 3,215
   * - 14, 15
     - ``tclk3``
     - 247
     - 370
     - 3,207

In all, the chains hold 51,374 flops and 144 lockup latches.

``test_mode`` is 1 in shift and capture and 0 in functional mode. It is
static and may change only while all clocks are stopped, because the clock
muxes are built from ``AO22x2`` cells and switch cleanly only then.
``scan_en`` is 1 in shift. For capture it falls at the last ``tclk3`` shift
edge, 7.5 ns after the ``tclk0`` edge from which it is timed, and must reach
every scan enable and clock-gate test input before the next ``tclk0`` edge at
10 ns, less the 200 ps uncertainty. The constraints give the test controller
and the chip's path to the port 7.5 to 8.0 ns after the mean ``tclk0``
arrival (513.7 ps above), which leaves the block 1.8 ns.

.. list-table::
   :header-rows: 1

   * - capture figure
     - value
     - run
   * - setup, worst path ``scan_en`` to ``u_tile[6]/scan_en``
     - +296.2 ps
     - ``cluster_signoff_7``
   * - setup inside the tile, ``scan_en`` to a clock-gate test input
     - +79.2 ps
     - ``tile_signoff_9``
   * - flat setup, slow corner
     - +263.9 ps
     - ``cluster_route_6``
   * - flat hold, fast corner
     - +2.9 ps
     - ``cluster_route_6``

Capture edges follow the shift stagger, ``tclk0`` first, and ``tclk1`` to
``tclk3`` capture one period after the ``tclk0`` edge that times
``scan_en``. Pattern generation must use the same clock order.

Link layer and PHY
------------------

Nothing is accepted or delivered at ``ll_*`` while the ``pclk`` domain is in
reset or the link is outside L0. The tile starts no SKP ordered set on its
own. It raises ``ll_tx_os_req`` and waits for ``ll_tx_os_ack``, so the link
layer is responsible for keeping the SKP interval within the PCIe limit
(interface specification, section Link layer, north edge).

Equalization is a request and acknowledge per lane. The PHY raises
``pipe_eq_ack`` on a lane when its equalization is complete and must not
raise it again before the next ``pipe_eq_req``. A link must finish within 24
timeout ticks, at least 23 ms at the reset value of PRESCALE, or it returns
to Detect.Quiet (interface specification, section PIPE, south edge).

Hand-off views
--------------

``make handoff`` writes one folder a level, ``build/handoff/brezice_cluster``
and ``build/handoff/brezice_tile``, from the level's final database.
``make handoff-check`` reads them back. Each folder holds the files below and
``files.txt``, which lists their sizes and sha256 sums and the commit that
made them.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - the layout, with the kit cells and, for the cluster, the tiles merged
   * - ``NAME.lef``
     - abstract with signal pins, obstructions and supply pins (tile on M6,
       cluster on every M9 strap)
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing views at SS, TT and FF, one tool session a corner
   * - ``NAME.v``
     - the final netlist, without fillers
   * - ``NAME.spef``
     - parasitics extracted from the routed database
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``
     - the level's constraints of each mode, self-contained

The mode SDCs are written by the timer from the level's own constraints.
Port delays that the constraints give against a register's clock pin are
turned into plain numbers: the register's late arrival at the slow corner is
added to an input's maximum delay and its early arrival at the fast corner to
its minimum, and subtracted for outputs. The figures are therefore exact for
setup at SS and hold at FF only. Constraints on pins inside the block (case
values on the tiles' clock pins and the exceptions on the scan hops) are left
out, because the chip sees only the ports.

The cluster's timing views assume a clock edge of at most 12 ps at SS, 9 ps
at TT and 8 ps at FF at its clock ports, as the tile's views do at the tile's
pins. Its Liberty carries no supply pins, and the tile's carries VDD and VSS
as plain input pins.

Known weaknesses
----------------

* At Gen3 and above the far end must use this design's own ordered-set
  layout and equalization handshake, which differ from PCIe Base (interface
  specification, section Ordered sets).
* The flat ``pclk`` skew meets its 100 ps limit with 6.5 ps to spare
  (93.5 ps, ``cluster_route_8``), and only after the flavour balance of both
  routed trees. A tile tree a few picoseconds wider, or a trunk routed less
  evenly, takes that margin.
* Hold is thin: +0.9 ps in the tile (``tile_signoff_11``), +0.9 ps flat
  (``cluster_route_8``) and +6.1 ps at sign-off (``cluster_signoff_9``).
  Setup in functional mode is +6.4 ps in the tile (``tile_signoff_11``) and
  +10.2 ps flat (``cluster_route_8``).
* The flat insertion is 559.2 ps of the 595 ps allowed (``cluster_route_8``).
  The flavour balance can only slow the early side of the trees.
* The flow repeats exactly only on one machine kind. A block rebuilt on
  another machine needs its whole sign-off again, and its insertion delay,
  pin arrivals and port slacks will differ from these figures.
* A repair on a routed database costs a full detailed route (1 h 29 min for
  the cluster with 12 threads in ``cluster_route_6``), so an ECO to the block
  is slow.
* The drc deck ran on 244 of the 1,220 windows of the cluster and 36 of the
  120 windows of the tile. Sign-off marked the antenna check not
  applicable.
* The tiles' timing views are scalar, carry no derates inside the tile and
  were written for a clock slew of 12 ps at the slow corner and 8 ps at the
  fast one at the tiles' clock pins. They give the tiles' inputs no
  transition limit, which the cluster's constraints set to 320 ps.
* The static IR results hold only for the bump pattern above. A different
  bump map on the chip needs the IR runs again.
* The scan shift simulation runs with two states. An unknown value is
  modelled as a random value in each of two runs and is found only where the
  two runs draw different values.
