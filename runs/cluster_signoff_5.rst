Whole sign-off of the cluster on the files of cluster_route_4
=============================================================

``signoff run signoff/brezice_cluster.toml -j 12 --record`` on the files of
``cluster_route_4`` (built at commit 5d782ef on the tile of
``tile_signoff_6``), 44 minutes, beside the project's own checks. The two
pending rows of ``cluster_route_3`` (hold and slew) had been removed after
a run of the slack and electrical checks alone passed them. The verdict
line::

   SIGNOFF PASS brezice_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the cluster's first SIGNOFF PASS. The cluster's figures in
``runs/signoff.csv`` were rewritten by this run.

.. list-table::
   :header-rows: 1

   * - check
     - cluster_signoff_4 (files of cluster_route_3)
     - cluster_signoff_5 (files of cluster_route_4)
   * - setup, slow corner
     - func +128.4 ps, capture +138.9 ps, shift +1,352.8 ps
     - func +94.4 ps, capture +281.8 ps, shift +1,303.5 ps
   * - hold, fast corner
     - -1.3 ps in func (55 endpoints), +3.2 ps in shift and capture
     - +1.9 ps in func, +1.8 ps in shift and capture
   * - slew
     - 4 pins over, worst 373.7 ps
     - 0 pins over, worst 240.7 ps
   * - ir, functional
     - VDD 1.19%, VSS 1.36%
     - VDD 1.19%, VSS 1.36%
   * - power, workload at TT
     - not compared
     - 163 mW, each tile counted with its own 19.3 mW
   * - drc (244 of 1,220 windows), lvs, routing
     - pass
     - pass
   * - gatesim, 7 tests on the synthesized and final netlists
     - pass
     - pass
   * - mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20 (survivors 8 and 108)
   * - sdc, clocks, constrained, exceptions, crossings, levels, goals
     - pass
     - pass

The worst paths::

   setup/func/SS      0.094424 ns, u_reset_sync.u_hrst_sync.stage[1]_reg/QN to u_slice[0].p_hold_reg/D
   setup/capture/SS   0.28177 ns, scan_en to u_tile[6]/scan_en
   hold/func/FF       0.001905 ns, ll_tx_data[250] to u_tile[0]/ll_tx_data[250]
   hold/capture/FF    0.00178 ns, scan_in[12] to u_ahb_slave.ahb_hrdata[1]_reg/SI

Not checked in full: the drc ran its deck on 244 of the die's 1,220
windows and left 200,585 markers in 17 rules that stock blocks break too
unjudged. LVS traced metal and vias to the cells' and tiles' pins, since
the kit has no LVS deck. Timing reads the tile's Liberty views, not the
flat netlist. The equivalence and rtl comparisons hold ``scan_en``,
``test_mode`` and the scan inputs at 0.

The design is still not signed off as a whole, because the project's flat
timing across the hierarchy fails on the same files (``cluster_route_4``):
``pclk`` skew 147.5 ps against 100 ps, and hold at FF -6.6 ps in func and
-18.2 ps in shift and capture. The row ``flat_timing`` in
``signoff/pending`` holds these figures.
