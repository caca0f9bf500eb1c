Whole sign-off of the cluster after the trunk derate
====================================================

``signoff run signoff/brezice_cluster.toml -j 12 --record`` on the files of
``cluster_route_3`` (flow of commit 0f284f5, tree of ``cluster_route_2``)
with the tile views and GDS of ``tile_eco_3``, and the pending list with the
route's hold and slew rows. It took 50 minutes on twelve jobs, with the own
checks and a CI run beside it::

   SIGNOFF OPEN brezice_cluster (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - cluster_signoff_3
     - cluster_signoff_4
   * - func setup at SS
     - +113.3 ps
     - +128.4 ps
   * - capture and shift setup at SS
     - +236.8 ps, +960.0 ps
     - +138.9 ps, +1,352.8 ps
   * - func hold
     - -20.4 ps FF, -15.1 ps TT, -11.5 ps SS (25, 12 and 6 endpoints)
     - -1.3 ps FF (55 of 12,245 endpoints, -17.5 ps in all); +9.1 ps TT,
       +16.2 ps SS
   * - shift and capture hold at FF
     - +1.5 ps
     - +3.2 ps
   * - slew
     - 6 pins, 324.4 ps at FF
     - 4 pins, 373.7 ps at SS
   * - drc
     - 0 in 244 of 1,220 windows
     - 0 in 244 of 1,220 windows (199,398 markers in rules that stock
       blocks break too)
   * - ir, VDD and VSS
     - 1.19%, 1.36%
     - 1.19%, 1.36%
   * - power
     - 162.9 mW
     - 162.9 mW
   * - gatesim, bench, mutants, lvs, routing, audits
     - pass
     - pass (mutants 29 of 30 and 17 of 20)

The hold misses are the ``ll_tx_data`` inputs of tile 1::

   hold/func/FF fail -0.001336 ns (at least 0), ll_tx_data[362] to u_tile[1]/ll_tx_data[106]; 55 of 12245 endpoints miss, by 0.01745 ns in all

Their input delays count from the top's mean register arrival, and the
tile's view asks 127.2 ps of hold at the pin behind a port buffer and a hold
buffer. The tile-to-slice paths of the last run meet. The slew misses are
the four repeaters of ``cluster_route_3``'s scan hops into tile 0::

   slew/func/SS fail 4 pins over; worst wire11201/A 0.3737 ns (at most 0.32), wire11207/A 0.3298 ns (at most 0.32)

Port skew at the top's port registers is 17.6 ps on ``pclk`` and 14.2 ps on
``hclk`` at SS, within sign-off's bounds.

Own checks on the same files
----------------------------

Run directly on the files, since ``make`` would first rebuild the tile's
repair stage::

   FIGURE cluster_own_slvt_cell_pct 6.06
   FIGURE cluster_own_hold_buffer_area_pct 4.11
   FIGURE cluster_slvt_cell_pct 5.03
   FIGURE cluster_hold_buffer_area_pct 3.13
   FIGURE flat_setup_wns_func_ps 7.1
   FIGURE flat_pclk_insertion_ps 565.2
   FIGURE flat_pclk_skew_ps 126.5
   flat_timing: pclk skew between u_tile[1] late 565.2, u_tile[6] early 433.1, shared to clock_trunk_0/Y with 5.6 ps of credit
   FIGURE flat_setup_wns_shift_ps 922.2
   FIGURE flat_setup_wns_capture_ps 124.2
   FIGURE flat_hold_wns_func_ps -12.5
   FIGURE flat_hold_tns_func_ps -989.0
   FIGURE flat_hold_wns_shift_ps -8.0
   FIGURE flat_hold_wns_capture_ps -8.0
   FIGURE ir_shift_cluster_VDD_pct 0.276
   FIGURE ir_shift_cluster_VSS_pct 0.320
   scan_shift: PASS cluster 16 chains, 51374 shift cycles for 51374 flops and 144 lockup latches counted, 16 tails held by a latch, lengths within 0.21% of their mean

The func setup miss of flat timing is gone (-344.3 ps before), since the
scan hops into tile 0 are now buffered. Skew across the cluster is 126.5 ps
and now lies between two tiles: each tile's own tree reads 65.9 to 66.3 ps
with derates, and the branches of the trunk to tiles 1 and 6 differ by the
rest, which the plan's 88 ps budget does not cover. Flat func hold misses
by 12.5 ps on slice 1's configuration registers into tile 1's input
registers (the views' hold at the tile pins is that much short of the
flat figure, on many endpoints), and shift and capture by 8.0 ps on
``scan_in[13]`` into the AHB slave's first scan flop.
