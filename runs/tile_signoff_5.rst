Whole sign-off of the tile rebuilt on a new machine
===================================================

``signoff run signoff/brezice_tile.toml -j 8 --record`` on the files of
``tile_eco_4`` (commit 3d0378c), 21 minutes, beside the cluster's
placement, tree and global route on four threads. The verdict line::

   SIGNOFF PASS brezice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's figures in ``runs/signoff.csv`` were rewritten by this run.

.. list-table::
   :header-rows: 1

   * - check
     - tile_signoff_4 (files of tile_eco_3)
     - tile_signoff_5 (files of tile_eco_4)
   * - setup, slow corner
     - func +7.1 ps, capture +80.5 ps, shift +1,403.8 ps
     - func +10.2 ps, capture +100.9 ps, shift +1,361.9 ps
   * - hold, fast corner
     - +3.1 ps func, +3.8 ps shift and capture
     - +4.4 ps in every mode
   * - slew, capacitance, fanout
     - pass
     - pass
   * - ir, functional
     - VDD 0.32%, VSS 0.34%
     - VDD 0.293%, VSS 0.343%
   * - power, workload
     - 19.30 mW
     - 19.30 mW
   * - drc, lvs, routing, gatesim (20 runs)
     - pass
     - pass
   * - mutants
     - pass, survivors 90, 97 and 107
     - pass, the same survivors
   * - sdc, clocks, constrained, exceptions
     - pass
     - pass

The worst paths::

   setup/func/SS     0.010201 ns, g_lane[4].u_lane_rx.r3_data[5]_reg/QN to g_lane[4].u_lane_rx.u_capture_rate_gate.u_icg/ENA
   setup/capture/SS  0.10086 ns, scan_en to g_lane[0].u_lane_rx.u_g12_gate.u_icg/SE
   hold/func/FF      0.004421 ns, u_consensus_arbiter.g_slot[3].sel_rx_q[2]_reg/QN to u_consensus_arbiter.g_slot[3].sel_rx_q[1]_reg/SI

Not checked in full: the drc ran its deck on 36 of the die's 120 windows,
as it draws them, and left 14,684 markers in 16 rules that stock blocks
break too unjudged. LVS traced the GDS's metal and vias to the cells' pins,
since the kit has no LVS deck. The rtl comparison holds ``scan_en`` and
``test_mode`` at 0.

The own checks on the same files pass (figures in ``tile_eco_4``):
measurement, the scan shift simulation of all 16 chains and the static drop
in shift.
