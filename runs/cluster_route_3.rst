The cluster routed again with the trunk derate at hold repair
=============================================================

Run ``cluster_route_2`` left 25 tile-to-slice endpoints short on hold at FF
(-20.4 ps), because the estimates put the trunk's arrival at the tiles'
``pclk`` pins 23 ps (placement) to 42 ps (global route) later than the
extracted route. Its slew misses were six scan enable pins of slice 4 on a
net of 87 loads, and, once the design got a transition limit, the long scan
hops into tile 0.

.. image:: cluster_route_3.png

Changes (commit 0f284f5): the tree and global-route stages derate the early
arrival through the 80 trunk buffers and wires that feed only tiles to 0.76
while they repair hold (``flow/cluster/trunk_derate.tcl``), and the flow's
constraints cap fanout at 32, beside the transition limit of 42ea206.

The run started from the balanced clock tree of ``cluster_route_2``
(``4_2_balance.odb``, built from the files of 42ea206 before the transition
limit), so its placement and trunk are that run's, and the new limits acted
from the tree's repair on. A clean build places with the limits as well; run
``cluster_grt_3`` shows what that gives at global route. Every stage from the
tree's repair on was run directly with the environment that ``make`` gives
it, because ``make`` would first rebuild the tile's repair stage (its
repair procedures changed at 42ea206).

Repair at the tree and global route
-----------------------------------

::

   4_3: [INFO RSZ-0035] Found 50 fanout violations.
   4_3: [INFO RSZ-0038] Inserted 164 buffers in 67 nets.
   4_3: tile trunks: 80 buffers and their nets derated to 0.76 early
   4_3: [INFO RSZ-0032] Inserted 2123 hold buffers.
   4_3: slow setup WNS 4.6 ps, hold WNS 17.0 ps
   5_1: [INFO RSZ-0034] Found 114 slew violations.
   5_1: [INFO RSZ-0038] Inserted 181 buffers in 102 nets.
   5_1: [INFO RSZ-0032] Inserted 588 hold buffers.
   5_1: slow setup WNS -7.3 ps, hold WNS 17.7 ps
   5_1: fast setup WNS 242.8 ps, hold WNS -17.7 ps

The fanout repair at the tree built chains of ``BUFx2`` into the scan enable
tree, which set the slow setup (capture mode, ``scan_en`` into tile 4, -7.3
ps). The -17.7 ps of fast hold was an input of tile 1 in that session's
timing only: a fresh global route of the written database read +4.0 ps in
func with the sign-off constraints.

Detailed route
--------------

Twelve threads, to the end::

   [INFO DRT-0199]   Number of violations = 11264.
   [INFO DRT-0199]   Number of violations = 1360.
   [INFO DRT-0199]   Number of violations = 1015.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:33:00, elapsed time = 02:28:20, memory = 11222.01 (MB), peak = 14204.30 (MB)
   route: slow setup WNS 27.8 ps, hold WNS 5.6 ps
   route: fast setup WNS 257.8 ps, hold WNS -3.5 ps

Swaps in place
--------------

::

   eco: 304 of 362 cells to SL
   eco: 175 cells on hold paths swapped one flavour slower
   eco: 479 cells swapped in place
   after: slow setup WNS 71.9 ps, hold WNS 16.2 ps
   after: fast setup WNS 257.8 ps, hold WNS -0.8 ps

Timing on the routed files
--------------------------

Each mode's sign-off constraints on the swapped database and the route's
parasitics, in the flow's own timing::

   judge func slow: setup WNS 128.4 ps, hold WNS 16.2 ps
   judge func fast: setup WNS 257.0 ps, hold WNS -0.8 ps
   judge shift slow: setup WNS 998.1 ps, hold WNS 16.2 ps
   judge shift fast: setup WNS 1114.6 ps, hold WNS 0.8 ps
   judge capture slow: setup WNS 95.5 ps, hold WNS 16.2 ps
   judge capture fast: setup WNS 592.1 ps, hold WNS 0.8 ps

The path that missed by 20.4 ps in ``cluster_route_2`` now meets with
29.9 ps, and the worst hold from each tile's outputs at FF reads 55.0, 44.0,
39.5, 41.4, 42.3, 33.7, 23.3 and 19.0 ps for tiles 0 to 7. The three func
misses left are inputs of tile 1 from its ``ll_tx_data`` ports (-0.8, -0.2
and -0.1 ps), against the tile's 127.2 ps hold at its pin, with the input
delays counted from the top's mean register arrival.

Slew, all three modes alike::

   wire11201/A                           320.0  373.7  -53.7 (VIOLATED)
   wire11207/A                           320.0  329.8   -9.8 (VIOLATED)
   wire11193/A                           320.0  329.1   -9.1 (VIOLATED)
   wire11209/A                           320.0  328.3   -8.3 (VIOLATED)

These are repeaters on the scan hops into tile 0, whose wires passed the
repair at its 20% margin. Slice 4's scan enable pins and the tiles'
``test_mode`` pins are no longer over. The flow now cuts wires at 100 um at
global route (commit 4186993, run ``cluster_grt_3``); this run was built
before that.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_route_2
     - cluster_route_3
   * - func hold at FF, flow timing
     - -20.4 ps, 25 endpoints
     - -0.8 ps, 3 endpoints
   * - tile 7 into slice 7, worst hold at FF
     - -20.4 ps
     - +19.0 ps
   * - shift and capture hold at FF
     - +0.2 ps
     - +0.8 ps
   * - func setup at SS
     - +113.3 ps
     - +128.4 ps
   * - capture setup at SS
     - +190.9 ps
     - +95.5 ps
   * - pins over 320 ps, with the design limit
     - 30 (up to 3,495.6 ps)
     - 4 (up to 373.7 ps)
   * - hold buffers at the tree and global route
     - 2,023 and 606
     - 2,123 and 588
   * - detailed route
     - 2 h 11 min, 0 violations
     - 2 h 28 min, 0 violations
