Tile rebuilt from a fresh checkout, with the slew margin raised
================================================================

The machine was replaced and the build folder was empty, so the tile was
built again from synthesis with commit bf50c08. Synthesis gave the same
32,140 cells as before, and global route the same timing as
``tile_route_2`` (slow setup +2.0 ps, fast hold +5.0 ps), so the stages up
to global route repeat exactly.

Changes from ``tile_eco_2``
---------------------------

``tile_signoff_3`` left five crossbar select pins over the slew limit
(worst 532 ps against 320 ps). The repair stage had fixed slew to 10% under
the limit on the first route, and the route from the guides that follows it
lays every wire anew. Three changes went in:

- ``eco_repair`` repairs slew to 20% under the limit, and once more after
  the hold buffers, which load the nets they split.
- ``eco_legalize`` reports how far legalization moved the new cells, to see
  whether a displaced buffer lengthens the nets it was sized for.
- The first detailed route stops after two passes, as the cluster's does,
  since the repair stage routes every net again from the guides. Both routes
  run on twelve pinned threads.

The swap stage also gained a hold repair by slower flavours in place
(``eco_hold_swap``), which had nothing to do on this tile.

First route and repair
----------------------

Two passes, 41 minutes::

   [INFO DRT-0199]   Number of violations = 14133.
   [INFO DRT-0199]   Number of violations = 2700.

Repair on the extracted first route, flow constraints::

   before: slow setup WNS -7.5 ps, hold WNS 3.4 ps
   before: fast setup WNS 238.3 ps, hold WNS 2.1 ps
   [INFO RSZ-0034] Found 250 slew violations.
   [INFO RSZ-0038] Inserted 206 buffers in 152 nets.
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [INFO RSZ-0034] Found 10 slew violations.
   eco: legalization moved 0 cells by more than 5 um, farthest 4.2 um
   eco: 433 cells added, resized or moved, 789 nets touched

Legalization moved no buffer far, so the slew miss of ``tile_eco_2`` came
from the new route and not from displaced buffers. The second slew pass
found ten nets that the hold buffers had pushed over the margin.

Route from the guides
---------------------

Eight passes, 1 h 23 min on twelve threads, with the CI run beside it at
low priority::

   14840, 2914, 2374, 159, 33, 16, 16, 0 violations
   after: slow setup WNS -8.9 ps, hold WNS 16.5 ps
   after: fast setup WNS 237.2 ps, hold WNS 2.6 ps

The setup miss is ``scan_en`` in capture timing, which the swap stage
closes::

   eco: 273 of 290 cells to SL
   [INFO RSZ-0098] No setup violations found
   eco: 0 cells on hold paths swapped one flavour slower
   after: slow setup WNS 7.1 ps, hold WNS 16.5 ps
   after: fast setup WNS 237.2 ps, hold WNS 2.6 ps

``report_check_types -max_slew -max_capacitance -max_fanout -violators`` on
the swapped database with the repair stage's parasitics, in func mode,
listed no violator.

Measurements
------------

``scripts/measure_tile.tcl`` on the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - tile_eco_2
     - this run
   * - utilization
     - 55.28%
     - 55.31%
   * - SLVT share
     - 4.96%
     - 4.94%
   * - hold-buffer area
     - 3.07%
     - 3.05%
   * - ``pclk`` insertion
     - 309.4 ps
     - 308.9 ps
   * - ``pclk`` skew
     - 69.8 ps
     - 70.7 ps

The scan shift simulation passes on all 16 chains (370 to 373 bits,
within 0.20% of their group means).

.. image:: tile_eco_3.png

The layout keeps the floorplan of ``tile_eco_1``: lane columns in the south,
the crossbar (orange) at both ends of the band, the LTSSM bank and arbiter
(purple) at its centre.
