Cluster to global route on the tile that holds its inputs, two clock offsets
============================================================================

The cluster was placed, given its trees and globally routed on the views of
the tile of ``tile_signoff_7`` (inputs held for data 40 ps early), at
commit 68a8594: offset A (``TOP_CLOCK_OFFSET=-18``) through ``make
cluster-grt``, and offset B (16, the old value) from the same tree with the
stage scripts and make's environment in a folder of its own. Both stages
now end with a fresh global route of the repaired design.

Why the offset moved
--------------------

On the routed files of ``cluster_route_4`` the register clock arrivals at
the slow corner, the middle of early and late, were:

.. list-table::
   :header-rows: 1

   * - registers
     - ``pclk`` pin
     - mean
     - earliest early, latest late
   * - top (1,293)
     -
     - 531.0 ps
     - 476.6 ps, 587.7 ps
   * - tile 0
     - 269.5 ps
     - 511.6 ps
     - 460.2 ps, 562.4 ps
   * - tile 3
     - 263.2 ps
     - 505.2 ps
     - 454.4 ps, 555.4 ps
   * - tile 4
     - 252.9 ps
     - 495.0 ps
     - 444.9 ps, 544.4 ps
   * - tile 7
     - 242.2 ps
     - 484.2 ps
     - 434.6 ps, 533.2 ps

The balance stage had aimed the top at 529.9 ps on the placement estimate,
which put every tile pin at 270.5 to 272.9 ps, 15 ps later than their
routed mean. With the 16 ps offset the top ran 32 ps after the tiles' mean,
and the skew, 587.7 - 434.6 - 5.6 = 147.5 ps, stood between the top's latest
register and tile 7's earliest. Moved 34 ps earlier, the top's registers sit
centred between the tiles' extremes. At the fast corner the top's mean was
344.6 ps against 330.6 to 356.0 ps for the tiles, so the move puts it about
22 ps ahead there.

The tiles' own spread of 27 ps at their pins came partly from the trunk. The
net from ``clock_trunk_3``, 152 um that feed tiles 0 and 1, was routed on
M4 although the clock nets are held to M5 to M7, and eight other trunk nets
had runs on M4. A fresh global route of the database before its repair put
all of them on M5 and M6, so the incremental route after the repair had
moved them. The stage now routes the repaired design afresh and reports any
trunk net with more than 20 um below M5; both builds report 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_grt_6 (old tile, offset 16)
     - B, offset 16
     - A, offset -18
   * - balance target
     - 529.9 ps
     - 530.8 ps
     - 496.8 ps
   * - hold buffers, tree stage
     - 1,831
     - 1,122
     - 813
   * - hold buffers, global route
     -
     - 487
     - 409
   * - cells of the top
     - 27,610 after routing
     - 26,359
     - 25,964
   * - setup at SS, global-route estimate
     - 
     - +9.1 ps
     - +52.1 ps
   * - hold at FF, global-route estimate
     -
     - +10.1 ps
     - +9.3 ps

A needs fewer hold buffers than B: the tiles now take the hold at their
inputs, and the top's earlier clock gives the tiles' status paths into the
slices more hold. A was routed (``cluster_route_5``).

Not run: flat timing on the global route's estimate. The session that
writes the estimated parasitics for it ended without writing them and was
not repeated; flat timing was run on the routed files instead.
