Cluster sign-off on the files of cluster_route_5
================================================

``signoff run signoff/brezice_cluster.toml -j 10 --record --out
build/so/cluster_signoff_6`` on the files of ``cluster_route_5`` and the
tile of ``tile_signoff_8``, 43 minutes beside the project's own checks::

   SIGNOFF PASS brezice_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - cluster_signoff_5
     - this run
   * - setup, slow corner
     - func +94.4 ps, capture +281.8 ps, shift +1,303.5 ps
     - func +57.8 ps, capture +282.6 ps, shift +1,293.9 ps
   * - hold, fast corner
     - func +1.9 ps, shift and capture +1.8 ps
     - +9.7 ps in every mode
   * - slew, worst pin
     - 240.7 ps
     - 282.5 ps (limit 320 ps)
   * - ir, functional
     - VDD 1.19%, VSS 1.36%
     - VDD 1.20%, VSS 1.37%
   * - power, workload
     - 163 mW
     - 164.2 mW
   * - drc (244 of 1,220 windows), lvs, routing, gatesim (14 runs)
     - pass
     - pass
   * - mutants
     - 29 of 30, 19 of 20, survivors 8 and 108
     - the same

The worst paths::

   setup/func/SS     0.057815 ns, ll_tx_data[1837] to u_tile[7]/ll_tx_data[45]
   setup/capture/SS  0.28263 ns, scan_en to u_tile[6]/scan_en
   hold/func/FF      0.009653 ns, u_slice[2].request_wdata[7]_reg/QN to u_slice[2].target_rate[10]_reg/SI

The hold at the tiles' inputs no longer binds: the worst hold path is a
scan hop inside a slice on ``hclk``. The worst setup path is a link-layer
input into tile 7, whose inputs now carry the tile's hold buffers. The
cluster's figures in ``runs/signoff.csv`` are this run's. The drc deck left
202,341 markers in the 18 rules that stock blocks break too unjudged.

Flat timing across the hierarchy (``cluster_route_5``) meets setup and hold
in every mode and still fails on skew, 114.8 ps against 100 ps; that row
stays in ``signoff/pending``.
