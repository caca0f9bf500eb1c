Threshold swaps on the repaired tile
====================================

The whole sign-off of ``tile_eco_1`` (run ``tile_signoff_2``) left two
misses: 1.2 ps of setup in capture mode from ``scan_en`` to a lane
receiver's clock gate, and five crossbar select pins over the slew limit,
worst 532 ps, on a net that the route from the guides had lengthened after
the first repair sized its driver.

Incremental route, stopped
--------------------------

The first attempt at a second repair (commit 723d990, run directly on three
route threads) swapped the scan enable tree to SLVT, resized the drivers of
the slew misses with ``repair_design`` at a 5% margin, and destroyed only the
wires of the nets it touched::

   eco: 272 of 290 cells to SL
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
   eco: 10 cells added, resized or moved, 20 nets touched

The detailed router then walked the whole tile with the other 37,500 nets'
wires kept. Pin access alone took 13.6 minutes, and the first iteration blew
up between 20% and 30%::

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 541873 violations.

with the same warning on untouched pins as in ``tile_eco_1``
(``marker bloat 4x width but could not find two grids to add marker cost``,
46 times). Twenty touched nets are enough to set it off, so the cause is not
the size of the change. The run was stopped at 40% after 50 minutes. Slew
on the routed tile is therefore left to the next full route.

Swaps in place
--------------

``flow/tile/5_4_swap.tcl`` now swaps the buffers of the scan enable tree to
SLVT, which share the footprint and pins of the RVT and LVT cells, and lets
``repair_timing -sequence vt_swap`` repair setup by swaps alone. A guard
(``eco_same_footprints``) stops the stage if any cell was added, moved or
resized. No wire changes, so the stage reads the parasitics that the repair
stage extracted after its route. Flow constraints::

   before: slow setup WNS -0.3 ps, hold WNS 15.8 ps
   before: fast setup WNS 237.3 ps, hold WNS 3.5 ps
   eco: 272 of 290 cells to SL
   [INFO RSZ-0098] No setup violations found
   eco: 272 cells swapped in place
   after: slow setup WNS 9.0 ps, hold WNS 15.8 ps
   after: fast setup WNS 237.3 ps, hold WNS 3.5 ps

A first run of the stage extracted parasitics in its own session before it
wrote the database. Its final DEF held 1,389 patch rectangles against
64,093 in the repair stage's database, since extraction drops the router's
patches. The stage was changed to read the repair stage's SPEF, and its
second run kept all 64,093.

The layout is unchanged from ``tile_eco_1`` (picture ``tile_eco_1.png``).

Measurements
------------

``scripts/measure_tile.tcl`` on the new final database::

   measure_tile: 5456.3 um2 of cells and 34.1 um2 of taps in a 9931.5 um2 core
   FIGURE utilization_pct 55.28
   measure_tile: 1852 SLVT cells of 37349
   FIGURE slvt_cell_pct 4.96
   FIGURE hold_buffer_area_pct 3.07
   FIGURE pclk_insertion_ps 309.4
   FIGURE pclk_skew_ps 69.8

The SLVT share rises from 4.23% by the 272 swapped buffers.
