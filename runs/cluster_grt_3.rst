The cluster rebuilt to global route with the new limits, and a wire cut
======================================================================

The cluster's constraints gained a transition limit on the design (320 ps)
and the flow's a fanout limit (32) after run ``cluster_route_2``. Both change
the placement stage's repair, so this run rebuilt the cluster from its
placement with the files of commit 2bbe4ed, in a folder of its own and with
the thread count that ``make`` uses (four), to see what a clean build gives
at global route. It was not routed.

Placement and clock tree
------------------------

The placement's repair now buffers the long nets before the tree. The
balance came out as in ``cluster_route_2``::

   trunk pclk, slow corner: tile pins 261.2 to 262.9 ps, tile latency 239.2 ps, target 517.3 ps
   delay pass 2, slow corner: [3] hclk 517.0, [2] hclk 516.4, [2] pclk 514.3, [0] hclk 527.8, [0] pclk 512.0, [1] hclk 521.5, [1] pclk 519.2 ps, 0 buffers

The clock-tree stage took one minute, not the 85 minutes that the log times
of ``cluster_route_2`` suggested; that gap was not the stage's own time.

Repair at the tree and at global route
--------------------------------------

With the hold repair's derate on the tile trunks (0.76 early)::

   4_3: [INFO RSZ-0032] Inserted 2037 hold buffers.
   4_3: slow setup WNS 137.7 ps, hold WNS 19.3 ps
   4_3: fast setup WNS 266.8 ps, hold WNS 3.9 ps
   5_1: [INFO RSZ-0034] Found 102 slew violations.
   5_1: [INFO RSZ-0032] Inserted 668 hold buffers.
   5_1: slow setup WNS 82.8 ps, hold WNS 17.1 ps
   5_1: fast setup WNS 265.7 ps, hold WNS 1.0 ps

A fresh global route of the stage's database in a session of its own, with
each mode's sign-off constraints::

   judge func slow: setup WNS 106.0 ps, hold WNS 17.1 ps
   judge func fast: setup WNS 265.6 ps, hold WNS 4.4 ps
   judge capture slow: setup WNS 152.8 ps, hold WNS 17.1 ps
   judge capture fast: setup WNS 667.1 ps, hold WNS 4.4 ps
   wire10679/A                           320.0  419.2  -99.2 (VIOLATED)
   u_tile[0]/scan_in[12]                 320.0  412.6  -92.6 (VIOLATED)

Both slew misses are on one scan hop into tile 0, which passed the stage's
repair at its 20% margin. The hops run up to 480 um west through the north
strip, where only M2, M4 and M6 run east to west beside the slices' own
wiring.

Wire cut at 100 um
------------------

The global route stage was run again on the same tree database with
``repair_design -max_wire_length 100`` in both of its repairs::

   [INFO RSZ-0038] Inserted 844 buffers in 754 nets.
   [INFO RSZ-0032] Inserted 668 hold buffers.
   slow setup WNS 89.0 ps, hold WNS 16.9 ps
   judge func slow: setup WNS 112.2 ps, hold WNS 16.9 ps
   judge func fast: setup WNS 265.3 ps, hold WNS 4.4 ps

No pin is over the transition limit on the fresh global route. The top
grows from 26,703 to 27,401 cells (locked limit 28,000). Commit 4186993 puts
the cut into the flow. Not checked: the other modes with the cut, and any
detailed route of either database.
