Tile sign-off after the swaps for sign-off's margins
====================================================

The tile of ``tile_signoff_7`` went through the new swap stage, finish,
stream-out and views again (``make tile-gds tile-views`` at the commit that
adds the swaps). The routing is that of ``tile_signoff_7``; 39 cells changed
flavour in place.

``signoff run signoff/brezice_tile.toml -j 6 --record --out
build/so/tile_signoff_8``, 32 minutes beside the cluster's route::

   SIGNOFF PASS brezice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - tile_signoff_6
     - tile_signoff_7
     - this run
   * - setup, slow corner
     - func +7.1 ps, capture +80.5 ps, shift +1,379.8 ps
     - func -0.9 ps
     - func +5.2 ps, capture +61.2 ps, shift +1,355.6 ps
   * - hold, fast corner
     - +3.1 ps
     - +3.9 ps
     - +3.9 ps in every mode
   * - pins over 320 ps
     - 0
     - 8, worst 373.5 ps
     - 0
   * - ir, functional
     - VDD 0.318%, VSS 0.344%
     - 
     - VDD 0.311%, VSS 0.318%
   * - power, workload
     - 19.30 mW
     - 19.47 mW
     - 19.47 mW
   * - drc, lvs
     - pass
     - fail (stale GDS)
     - pass

The worst paths::

   setup/func/SS     0.0052 ns, ll_tx_data[45] to u_lane_crossbar.g_t1[1].t1_data[13]_reg/D
   setup/capture/SS  0.061242 ns, scan_en to g_lane[0].u_lane_rx.u_g12_gate.u_icg/SE
   hold/func/FF      0.003887 ns, g_lane[7].lane_num_t2[0]_reg/QN to g_lane[7].u_lane_rx.r2_scramble1_reg/SI
   output_hold/func/FF  0.025925 ns, g_lane[2].u_lane_tx.pipe_tx_data[29]_reg/QN to pipe_tx_data[93]

The drc deck ran on 36 of the 120 windows and left 15,305 markers in the 15
rules that stock blocks break too unjudged, and the mutant survivors are
90, 97 and 107 as before. The tile's figures in ``runs/signoff.csv`` are
this run's.

The project's own checks on the same files (``make tile-measure
tile-ir-shift tile-scan-shift``) are in the README's table.
