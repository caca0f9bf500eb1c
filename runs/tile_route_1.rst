Tile clock tree and routing, first pass
=======================================

The placed tile was taken through the clock tree, setup and hold repair at
both corners and global routing, and detailed routing was started. The input
was the placed database then in ``build/brezice_tile/3_place.odb`` (35,695
instances, 50.2% utilization), synthesized from RTL that was not yet
committed. It has since been rebuilt from newer RTL. The stages are
``flow/tile/4_1_cts.tcl`` (tree), ``4_2_balance.tcl`` (balance),
``4_3_repair.tcl`` (repair), ``5_1_grt.tcl`` (global route and repair) and
``5_2_route.tcl`` (detailed route), behind ``flow/backend.mk``. They were run
one by one with the commands of their make recipes, four threads each,
because make would have rebuilt the front-end stages under a placement that
was being rerun at the same time. Timing during the flow uses
``constraints/brezice_tile_flow.sdc`` with both corners loaded, and the
figures per mode come from ``flow/tile/stage_report.tcl`` with each mode's
own constraints.

.. image:: tile_route_1.png
   :width: 600

The picture is the globally routed placement, with the tree and repair cells
in place. Colours are as in the placement record.

Clock tree
----------

The stock tree, built from each clock mux with ``BUFx12`` buffers and the
clock wire on M5, came out at 419 ps of insertion delay at the slow corner
with 5% derates, against a limit of 350 ps, and even with its groups balanced
its skew was 85 ps, against 80 ps. Its latest path showed three faults:

* The tree builder buffered ``pclk`` twice on its way to the four muxes beside
  its pin, 68 ps for a few microns of wire.
* Each ``AO22x2`` mux drove the long wire to its two tree roots itself, at
  83 ps and a 113 ps slew, and the next buffer took 72 ps on that slew.
* The builder delayed the free branches of groups 1 and 2 to meet their
  gated branches, but left those of groups 0 and 3 about 23 ps early.

The tree stage now removes the port buffers and puts a ``BUFx16f`` beside
each mux, which took the group means from 383 to 407 ps down to 295 to
318 ps. The balance stage then adds a ``BUFx12`` ahead of each early group or
branch (two buffers) and ahead of each leaf more than 20 ps early (281
buffers). Its first version let the target follow the latest branch, and the
branches pushed each other up one buffer a pass, from 407 to 485 ps in ten
passes. The targets are now held.

``scripts/measure_tile.tcl`` reads the clock nets 50 to 100 ps fast on a
database without parasitics. It estimates them before it propagates the
clocks, and the clock nets then appear to get no wire at all. On the repaired tree it read
281.7 ps of insertion and 67.5 ps of skew that way, against 332.8 ps and
71.7 ps from the estimate that the stage report writes with the clocks
propagated::

   FIGURE utilization_pct 55.02
   FIGURE slvt_cell_pct 1.01
   measure_tile: 2609 hold buffers, 152.16 um2
   FIGURE hold_buffer_area_pct 2.68
   measure_tile: parasitics from build/brezice_tile/4_cts_func.estimate_slow.spef
   FIGURE pclk_insertion_ps 332.8
   FIGURE pclk_skew_ps 71.7

Setup repair on the tree took the slow corner from -193 ps to +0.2 ps, and
hold repair with a 5 ps margin added 2,609 buffers, all ``HB1xp67``, which
is freed for hold repair only. Legalization left -2.0 ps of setup and +2.5 ps
of hold.

Global route
------------

At the kit's layer adjustment of 0.25 the router found 1,638 overflows after
three passes, in the middle of the crossbar band over the control block
(x 45 to 105 um, y 40 to 70 um) on all layers, and was still iterating after
sixteen passes. At 0.10 it converged in ten passes with no overflow. The
first attempts also ran the timing-driven passes, which time the design again
inside every rip-up pass; they are now off.

Repair on the routed estimates found -106.7 ps of setup and -8.2 ps of hold.
One round of repair, legalization and incremental routing left -30.8 ps and
-7.7 ps, so the stage now runs two rounds. The second left -4.8 ps of setup
(TNS -12.7 ps) and +4.7 ps of hold. The worst path ends at the enable of a
crossbar clock gate, whose clock arrives 158 ps before the launching
register's::

   Startpoint: u_ltssm_bank.g_link[2].u_ltssm.settle_q[1]_reg
   Endpoint: u_lane_crossbar.g_index[4].u_r5_gate.u_icg
    347.1  347.1   clock network delay (propagated)
    189.2 1189.2   clock network delay (propagated)
    -65.4 1110.1   library setup time
            -4.8   slack (VIOLATED)

Detailed route
--------------

Detailed routing was stopped at the end of its first pass, because the
remaining passes could not have finished in the working session. Pin access
took 7.5 minutes and the first pass 48, at a peak of 13.7 GB, and it left
82,042 violations, most of them shorts and end-of-line keep-outs on M2 to M4::

   [INFO DRT-0199]   Number of violations = 82042.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   2290      0   1624      0    317      0
   EOL                  0   3064      0   2449      0   1532      0    586      0     80
   Metal Spacing      145   2172      0   3533      0   1137      0    581      0     90
   Short                0  10124    839   6598    198   4060    183   1270     69    278
   eolKeepOut           0  13440      0   8021      0   9366      0   3173      0    441
   [INFO DRT-0267] cpu time = 03:09:32, elapsed time = 00:48:01, memory = 12494.48 (MB), peak = 13666.09 (MB)

A first pass usually leaves many violations for the later passes to clear,
so this count does not show whether the route would converge. The count and
the pace suggest that the adjustment of 0.10 left the detailed router too
little room. The next run should judge the global route at the kit's 0.25
again, once the floorplan has relieved the band's centre.

Fill, GDS and the per-corner views therefore have no routed database yet.
``6_finish.tcl`` and ``7_views.tcl`` and the GDS recipe were run on the
globally routed database instead, as a check of the scripts: fill, abstract,
netlist, stream-out (all cells matched, no orphans) and one Liberty model a
corner from the estimated parasitics. In those models the slow corner's
``pclk`` tree reads 242 to 280 ps and the fast corner's 143 to 168 ps, without
derates or port driver, and the clock-to-output of ``ll_link_up[0]`` is 412
and 230 ps. They rest on estimated parasitics and are not for the cluster.

Results
-------

Setup is at the slow corner and hold at the fast corner, with 5% derates, in
ps. The flow rows are in the flow constraints, the mode rows in each mode's
own. Area is the cell area with taps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - tree, before repair (flow)
     - -193.2
     -
     - -65.8
     -
     -
     -
   * - tree, after repair (flow)
     - -2.0
     - -2.0
     - +2.5
     -
     -
     - 5,718
   * - tree, func / shift / capture
     - -2.0 / +1330.1 / +30.5
     - -2.0 / 0 / 0
     - +2.5 / +2.5 / +2.5
     -
     -
     - 5,718
   * - global route, kit adjustment 0.25
     -
     -
     -
     - 1,638 after 3 passes
     -
     -
   * - global route, before repair (flow)
     - -106.7
     -
     - -8.2
     - 0
     -
     - 5,718
   * - global route, after two rounds (flow)
     - -4.8
     - -12.7
     - +4.7
     - 0
     -
     - 5,774
   * - global route, func / shift / capture (placement estimate)
     - +22.6 / +1371.8 / +109.3
     - 0 / 0 / 0
     - 0.0 / +5.0 / +5.0
     - 0
     -
     - 5,774
   * - detailed route, first pass (stopped)
     -
     -
     -
     -
     - 82,042
     -

.. list-table::
   :header-rows: 1

   * - figure, after repair on the tree
     - measured
     - plan
     - limit
   * - ``pclk`` insertion
     - 332.8 ps
     - 290 ps
     - 350 ps
   * - ``pclk`` skew
     - 71.7 ps
     - 60 ps
     - 80 ps
   * - SLVT share of cells
     - 1.01%
     -
     - 32%
   * - hold buffers, share of cell area
     - 2.68%
     -
     - 8%
   * - utilization
     - 55.0% (56% at global route)
     - 57%
     -

Stage run times: tree 1.5 minutes, balance 1.5, repair 4.5, global route
with two repair rounds 9, detailed route 56 up to the end of its first
pass.

Not checked or failed
---------------------

* Detailed routing, fill, GDS and views on a routed tile were not reached, so
  the insertion delay and skew from extracted parasitics, the DRC count and
  sign-off are open. The congestion at the centre of the crossbar band, over
  the control block, slowed global routing and is the likely cause of the
  detailed router's pace. It is the first thing to look at in the floorplan.
* The insertion delay is 43 ps over the plan's 290 ps and the skew 12 ps over
  its 60 ps, though both are inside their limits. The cluster's budget counts
  on the plan's figure.
* Slow setup at global route misses by 4.8 ps at clock-gate enables, which
  the gate's early clock costs. The fast-corner hold in functional mode is
  0.0 ps on the placement estimate.
* Utilization is 55 to 56%, below the 57% target. With the congestion above,
  a smaller outline waits for a clean route.
* ``scripts/measure_tile.tcl`` reads the clock tree 50 to 100 ps fast without
  a parasitics file, as above.
* The placement in ``build/`` has since been rebuilt from newer RTL, so
  these databases are one placement behind, and make will rerun the stages
  from it.
