Cluster rebuilt on the balanced tile, with its own flavour balance
===================================================================

The cluster was built again by ``make cluster-route`` and ``make
cluster-gds cluster-picture`` at commit 6a078ab, on the views of
``tile_signoff_9``. The first attempt stopped after the tree stage: the
stamps of the balance, repair and route stages did not hash the tile's
views, which those stages read, so make kept the old balance and route of
``cluster_route_5``. The stamps now name the views, and the build went on
from the balance stage. Placement and the tree came out as before, since
neither reads the views' timing.

Before it, the clock flavour balance was tried on the route of
``cluster_route_5`` with the new tile's files, outside make: the spread that
the balance sees fell from 107.8 to 77.7 ps with 106 cells, and the flat
skew read 84.1 ps, with flat setup and hold met in every mode.

Stages of this build::

   trunk pclk, slow corner: tile pins 270.4 to 272.8 ps, tile latency 250.9 ps, target 504.5 ps
   global route: 0 overflow; trunk nets with more than 20 um of guides below M5: 0
   detailed route: 0 violations (1 h 29 min, 12 threads)
   before: fast setup WNS 244.8 ps, hold WNS -0.4 ps
   clock swap pass 0, slow: 2 cells, 0 undone, spread 110.0 to 106.4 ps
   clock swap pass 26, slow: 0 cells, 0 undone, spread 78.6 to 78.6 ps
   clock swap: 83 cells of the pclk tree changed flavour
   eco: 0 cells on hold paths swapped one flavour slower
   after: slow setup WNS 52.8 ps, hold WNS 20.3 ps
   after: fast setup WNS 251.4 ps, hold WNS 6.3 ps

The project's flat timing on the final files (``make flat-timing``)::

   flat_timing: pclk skew between u_tile[4] late 568.7, u_tile[1] early 476.8, shared to clock_trunk_0/Y with 5.6 ps of credit
   FIGURE flat_pclk_insertion_ps 569.8
   FIGURE flat_pclk_skew_ps 86.3
   flat_timing: pass at the slow corner in func, shift, capture
   flat_timing: pass at the fast corner in func, shift, capture

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_route_5
     - this run
   * - pclk skew across the cluster, flat
     - 114.8 ps
     - 86.3 ps
   * - each tile's own skew, flat
     - 66.8 ps
     - 51.3 ps
   * - pclk insertion, flat
     - 556.6 ps
     - 569.8 ps
   * - flat setup, slow corner
     - func +9.0, shift +947.1, capture +237.8 ps
     - func +9.5, shift +962.5, capture +263.9 ps
   * - flat hold, fast corner
     - +3.9 ps in every mode
     - +2.9 ps in every mode
   * - SLVT share, whole cluster (top alone)
     - 4.79% (6.46%)
     - 4.60% (6.33%)
   * - hold-buffer area, whole cluster (top alone)
     - 4.99% (1.82%)
     - 5.00% (1.92%)
   * - top's own cells
     - 25,964
     - 26,036
   * - shift IR, VDD and VSS
     - 0.277% and 0.320%
     - 0.276% and 0.319%

The scan shift simulation passes: 16 chains, 51,374 flops and 144 lockup
latches, lengths within 0.21% of their mean.

The skew now lies between tiles alone: each tile's 51.3 ps and the derates on
the trunk that tiles 1 and 4 do not share. The top's registers no longer set
it. The insertion grew by 13 ps, since the balance can only slow the early
side where the late side is already SLVT.

.. image:: cluster_route_6.png

The routed cluster top.
