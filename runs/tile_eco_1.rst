Repair of the routed tile
=========================

The routed tile of ``tile_final_1`` missed setup by 8.7 ps, hold by under
1 ps, slew on 337 crossbar pins, a buffer at six ports and its VSS share by
0.014 points. ``flow/tile/5_3_eco.tcl`` (commit 31ba1cb, run directly on six
route threads) repaired it on extracted parasitics and routed it again.

Cause of the earlier failures
-----------------------------

The stage's first two attempts destroyed the wires of the touched nets only
and let the router keep the rest. The router then stood at 506,991
violations after 30% of its first pass, with repeated markers on untouched
pins such as::

   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: u_consensus_arbiter.g_check\[2\].check_q\[2\]_reg_QN

The same happened on the cluster (245,280 after 20% of the first pass, run
``cluster_eco_1``). A first pass over kept wires is not usable on this
router version. The stage now destroys every signal wire after legalization
and routes from the guides, which the untouched nets keep from the global
route. That is a full detailed route, but it converges like the first one.

Changes made
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock-mux drivers
     - the four BUFx16f moved from y 69.4 to 70.7 um, above the last VSS
       strap on M6, onto the strap row at y 66.4 um
   * - port buffers
     - 11 inputs without one: ``cfg_disable[3]``, ``scan_en``,
       ``scan_in[10]``, ``scan_in[11]``, ``scan_in[14]``, ``test_mode``
       (BUFx4) and ``pclk``, ``tclk0`` to ``tclk3`` (SLVT BUFx12f)
   * - slew, 10% margin
     - 165 nets over, 180 buffers in 162 nets
   * - setup, hold (5 ps margin)
     - 3 cells to another Vt, 67 hold buffers
   * - legalization
     - 316 cells added, resized or moved, all others locked

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 14884.
   [INFO DRT-0199]   Number of violations = 3012.
   [INFO DRT-0199]   Number of violations = 2549.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:27:01, elapsed time = 03:09:14, memory = 12192.39 (MB), peak = 14712.58 (MB)

The route shared the machine with the cluster's, hence three hours against
the first route's 109 minutes on eight threads.

Timing in the stage, flow constraints, extracted parasitics::

   before: slow setup WNS -8.7 ps, hold WNS 3.7 ps
   before: fast setup WNS 236.1 ps, hold WNS 1.1 ps
   after: slow setup WNS -0.3 ps, hold WNS 15.8 ps
   after: fast setup WNS 237.3 ps, hold WNS 3.5 ps

.. image:: tile_eco_1.png
   :width: 600

Measurements
------------

``scripts/measure_tile.tcl`` on the new final database::

   measure_tile: 5456.3 um2 of cells and 34.1 um2 of taps in a 9931.5 um2 core
   FIGURE utilization_pct 55.28
   FIGURE slvt_cell_pct 4.23
   FIGURE hold_buffer_area_pct 3.07
   FIGURE pclk_insertion_ps 309.4
   FIGURE pclk_skew_ps 69.8

The buffer on the ``pclk`` port adds 11.7 ps of insertion (297.7 ps before).
