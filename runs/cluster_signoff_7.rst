Cluster sign-off on the rebuilt cluster
=======================================

``signoff run signoff/brezice_cluster.toml -j 10 --record --out
build/so/cluster_signoff_7`` on the files of ``cluster_route_6`` (commit
6a078ab, tile of ``tile_signoff_9``), 41 minutes beside the own checks::

   SIGNOFF PASS brezice_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - cluster_signoff_6
     - this run
   * - setup, slow corner
     - func +57.8 ps, capture +282.6 ps, shift +1,293.9 ps
     - func +54.4 ps, capture +296.2 ps, shift +1,330.5 ps
   * - hold, fast corner
     - +9.7 ps
     - +6.6 ps in every mode
   * - worst slew
     - 282.5 ps
     - 283.0 ps
   * - ir, functional
     - VDD 1.20%, VSS 1.37%
     - VDD 1.19%, VSS 1.36%
   * - power, workload
     - 164.2 mW
     - 162.7 mW
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst paths::

   setup/func/SS  0.054353 ns, ll_tx_data[468] to u_tile[1]/ll_tx_data[212]
   hold/func/FF   0.006582 ns, u_slice[6].cfg_steer[6]_reg/QN to u_slice[6].cfg_retrain[0]_reg/SI
   setup/capture/SS  0.29621 ns, scan_en to u_tile[6]/scan_en

The drc deck ran on 244 of the 1,220 windows, as before. With the project's
flat timing on the same files (``cluster_route_6``) passing, the row in
``signoff/pending`` is closed and the file is empty.
