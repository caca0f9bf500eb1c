Tile rebuilt from a clean build folder, and its whole sign-off
==============================================================

The build folder was empty at the start of this run, so the tile was built
again from synthesis with ``make tile-gds tile-views`` at commit f5ee71e (90
minutes: first route 23 minutes, repair route 41 minutes on twelve threads).
Its sign-off figures equal those of ``tile_signoff_4`` on the files of
``tile_eco_3`` (5,458.7 um2 of cells, func and capture setup, hold and
power), not those of ``tile_eco_4``, which was built on another machine. The
route left 0 violations after the repair route (2,700 after the capped first
route).

``signoff run signoff/brezice_tile.toml -j 6 --record`` on these files, 26
minutes, beside the cluster's placement, tree and global route::

   SIGNOFF PASS brezice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - tile_signoff_5 (files of tile_eco_4)
     - tile_signoff_6 (this build)
   * - setup, slow corner
     - func +10.2 ps, capture +100.9 ps, shift +1,361.9 ps
     - func +7.1 ps, capture +80.5 ps, shift +1,379.8 ps
   * - hold, fast corner
     - +4.4 ps in every mode
     - +3.1 ps in every mode
   * - ir, functional
     - VDD 0.293%, VSS 0.343%
     - VDD 0.318%, VSS 0.344%
   * - power, workload
     - 19.30 mW
     - 19.30 mW
   * - drc (36 of 120 windows), lvs, routing, gatesim (20 runs)
     - pass
     - pass
   * - mutants
     - pass, survivors 90, 97 and 107
     - pass, the same survivors

The worst paths::

   setup/func/SS     0.007089 ns, g_lane[4].u_lane_rx.r3_data[5]_reg/QN to g_lane[4].u_lane_rx.u_capture_rate_gate.u_icg/ENA
   setup/capture/SS  0.080496 ns, scan_en to g_lane[0].u_lane_rx.u_g12_gate.u_icg/SE
   hold/func/FF      0.003097 ns, g_lane[7].lane_num_t2[0]_reg/QN to g_lane[7].u_lane_rx.r2_scramble1_reg/SI

The tile's figures in ``runs/signoff.csv`` were rewritten by this run. As
before, the drc deck ran on 36 of the 120 windows and left 14,763 markers
in 15 rules that stock blocks break too unjudged, and LVS traced metal and
vias to the cells' pins, since the kit has no LVS deck.

The project's own checks on the same files (``make tile-measure
tile-ir-shift tile-scan-shift``) pass with the figures of ``tile_eco_3``:
utilization 55.31%, SLVT 4.94% of cells, hold buffers 3.05% of cell area,
``pclk`` insertion 308.9 ps and skew 70.7 ps with derates, static drop in
shift VDD 0.053% and VSS 0.056%, and all 16 chains shift (370 to 373 bits,
within 0.20% of their group means). The layout picture is
``tile_signoff_6.png``.
