Tile sign-off after the clock flavour balance
=============================================

The tile's tree had been balanced on placement estimates in steps of one
BUFx12, about 20 ps, and on the route's parasitics its registers spread over
28 ps at the slow corner, 72.3 ps of skew with derates (``tile_signoff_8``).
Every cell of the tree was already SLVT except the four clock muxes (RVT),
so the early registers could only be made later.

The swap stage now starts with a flavour balance of the ``pclk`` tree
(``flow/clock_swap.tcl``). A tree cell turns one flavour slower where every
register below it clocks within 4 ps of the earliest, or faster where every
register below it clocks within 4 ps of the latest, if the move keeps its
subtree inside the present spread. A move that overshoots is undone and the
cell is left alone, and a cell moves one way only. Nothing is placed or
routed again, so the routing and the parasitics of ``tile_signoff_8`` stand.
The stage ran through ``make tile-swap tile-final tile-gds tile-views``, and
a second run of the swap stage with the committed scripts, started by make
for the tile's own checks, gave the same database, so the finish was not
run again::

   clock swap pass 0, slow: 2 cells, 1 undone, spread 72.3 to 72.3 ps
   clock swap pass 4, slow: 2 cells, 0 undone, spread 72.1 to 67.9 ps
   clock swap pass 14, slow: 17 cells, 0 undone, spread 62.6 to 59.3 ps
   clock swap pass 26, slow: 23 cells, 9 undone, spread 56.9 to 56.8 ps
   clock swap pass 32, slow: 0 cells, 0 undone, spread 56.8 to 56.8 ps
   clock swap: 209 cells of the pclk tree changed flavour

The balance stops where the latest registers, behind SLVT cells alone, and
the earliest, whose cells are already RVT or share a parent with late
registers, can move no further.

``signoff run signoff/brezice_tile.toml -j 6 --record --out
build/so/tile_signoff_9``, 29 minutes::

   SIGNOFF PASS brezice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile_signoff_8
     - this run
   * - pclk skew with derates (own measure)
     - 72.3 ps
     - 56.8 ps
   * - pclk insertion (own measure)
     - 310.3 ps
     - 309.9 ps
   * - earliest and latest tree path in the slow view
     - 221.1 and 265.1 ps
     - 237.0 and 264.7 ps
   * - setup, slow corner
     - func +5.2 ps, capture +61.2 ps, shift +1,355.6 ps
     - func +9.5 ps, capture +79.2 ps, shift +1,360.2 ps
   * - hold, fast corner
     - +3.9 ps
     - +2.8 ps (shift and capture), +2.9 ps (func)
   * - worst slew
     - under 320 ps
     - 305.7 ps
   * - ir, functional
     - VDD 0.311%, VSS 0.318%
     - VDD 0.311%, VSS 0.320%
   * - power, workload
     - 19.47 mW
     - 19.29 mW
   * - SLVT share (own measure)
     - 4.66%
     - 4.46%

.. image:: tile_signoff_9.png

The routed tile, unchanged in place and wiring.

The worst paths::

   setup/func/SS     0.00952 ns, g_lane[4].u_lane_rx.r3_data[2]_reg/QN to g_lane[4].u_lane_rx.u_capture_rate_gate.u_icg/ENA
   setup/capture/SS  0.079249 ns, scan_en to g_lane[0].u_lane_rx.u_g12_gate.u_icg/SE
   hold/func/FF      0.002946 ns, g_lane[2].u_lane_rx.last_link[4]_reg/QN to g_lane[2].cmd_t1[17]_reg/SI
   hold/shift/FF     0.002829 ns, scan_in[4] to u_ltssm_bank.g_link[1].u_ltssm.skp_count_q[0]_reg/SI

Hold lost 1.1 ps at the worst path, since the later registers capture
later; the swap stage's own hold swaps found no miss to repair. The mutant
survivors are 90, 97 and 107 as before, and the drc deck ran on the same 36
windows.

The project's own checks on the same files (``make tile-measure tile-ir-shift
tile-scan-shift``) pass: utilization 56.58%, hold buffers 5.27%, shift IR
VDD 0.052% and VSS 0.055%, and 16 chains of 370 to 373 bits.
