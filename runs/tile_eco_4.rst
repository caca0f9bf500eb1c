Tile rebuilt on a new machine
=============================

The machine was replaced and the build folder was empty, so the tile was
built again from synthesis with ``make tile-gds tile-views`` at commit
3d0378c. No tile script had changed since ``tile_eco_3`` apart from the
views stage (``flow/tile/7_views.tcl``) and the hold swap's skip of
``dont_touch`` cells, which had nothing to swap on either run.

Synthesis repeated the earlier netlist (32,140 cells, 4,398.7 um2), but the
stages after it did not repeat exactly on this machine. Global route read
slow setup +0.5 ps against +2.0 ps before, with the same +5.0 ps of fast
hold, and the first detailed route began at 13,618 violations against
14,133. The result is a new tile, so it went through a whole sign-off run
again (``tile_signoff_5``).

First route and repair
----------------------

Two passes, 13 minutes on twelve threads::

   [INFO DRT-0199]   Number of violations = 13618.
   [INFO DRT-0199]   Number of violations = 2695.

Repair on the extracted first route, flow constraints::

   before: slow setup WNS -2.3 ps, hold WNS 2.5 ps
   before: fast setup WNS 239.5 ps, hold WNS 1.6 ps
   [INFO RSZ-0034] Found 246 slew violations.
   [INFO RSZ-0038] Inserted 192 buffers in 142 nets.
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   eco: 419 cells added, resized or moved, 765 nets touched

The route from the guides took 27 minutes on twelve threads to 0
violations::

   14541, 3053, 2475, 157, 27, 14, 5, 5, 0 violations
   after: slow setup WNS 10.2 ps, hold WNS 17.6 ps
   after: fast setup WNS 235.1 ps, hold WNS -1.0 ps

The swap stage turned 275 of 292 cells on the capture-mode ``scan_en``
paths to SLVT and found no hold path to slow down. The -1.0 ps of fast hold
is the flow constraints' figure, which carry the repair margin; the
sign-off constraints read +4.4 ps (``tile_signoff_5``).

Measurements
------------

``scripts/measure_tile.tcl`` on the final database (``make tile-measure``):

.. list-table::
   :header-rows: 1

   * - figure
     - tile_eco_3
     - this run
   * - utilization
     - 55.31%
     - 55.36%
   * - cell area, taps apart
     - 5,458.7 um2
     - 5,464.2 um2
   * - SLVT share
     - 4.94%
     - 4.87%
   * - hold-buffer area
     - 3.05%
     - 3.16%
   * - ``pclk`` insertion
     - 308.9 ps
     - 308.4 ps
   * - ``pclk`` skew
     - 70.7 ps
     - 70.0 ps

The scan shift simulation (``make tile-scan-shift``) passes on all 16
chains, 370 to 373 bits, within 0.20% of their group means. The static drop
in shift with half the flops toggling (``make tile-ir-shift``)::

   ir_shift: VDD 4.570 mW, worst drop 0.374 mV, 0.053% of 0.70 V against 0.4%
   ir_shift: VSS 4.570 mW, worst drop 0.391 mV, 0.056% of 0.70 V against 0.4%

.. image:: tile_eco_4.png

The layout keeps the floorplan of the earlier runs: lane columns in the
south, the crossbar (orange) at both ends of the band, the LTSSM bank and
arbiter (purple) at its centre.

The die stays 144.18 x 72.09 um. In the 139.86 x 68.85 um core of the
outline given at RTL freeze, these 5,464.2 um2 of cells and 34.1 um2 of taps
would fill 57.10%; the 140.40 x 69.12 um core of the next 2:1 die gives
56.66%.
