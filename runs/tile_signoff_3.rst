Whole sign-off of the tile after the swaps
==========================================

``signoff run signoff/brezice_tile.toml -j 3 --record`` on the files of
``tile_eco_2`` (commit 719af4a), 103 minutes beside the cluster's route on
twelve threads. The verdict line::

   SIGNOFF OPEN brezice_tile (not signed off): 26 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Everything that fails stands on the pending list: the five crossbar select
pins over the slew limit, which the swaps could not reach::

   fail slew/func/SS: 5 pins over; worst u_lane_crossbar.g_index[3].tx_pick_OAI21x1_ASAP7_75t_R_Y_5/A1 0.532 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst u_lane_crossbar.g_index[3].tx_pick_OAI21x1_ASAP7_75t_R_Y_5/A1 0.5059 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst u_lane_crossbar.g_index[3].tx_pick_OAI21x1_ASAP7_75t_R_Y_5/A1 0.4941 ns (at most 0.32)

and the same pins in shift and capture mode.

.. list-table::
   :header-rows: 1

   * - check
     - tile_signoff_2
     - tile_signoff_3
   * - setup, slow corner
     - func met, capture -1.2 ps (1 endpoint)
     - met: func +9.0 ps, capture +66.9 ps, shift +1,366.8 ps
   * - hold
     - met, +2.7 ps
     - met, +2.7 ps (func, FF)
   * - slew
     - 5 pins at SS, worst 532 ps
     - unchanged
   * - ir, VSS
     - 0.347% (pending row stale)
     - 0.347%, pass
   * - power, workload
     - 19.27 mW
     - 19.30 mW
   * - drc, lvs, routing, gatesim (20 runs)
     - pass
     - pass
   * - mutants
     - 28 of 30 and 15 of 20 (older bench)
     - 30 of 30 and 17 of 20, survivors 90, 97 and 107 as in ``tile_mutants_3``
   * - sdc, clocks, constrained, exceptions
     - pass
     - pass

The tile's own figures in ``runs/signoff.csv`` were rewritten by this run.
Clock skew at the registers as sign-off reads it is 49.2 ps, and the port
skew 35.3 ps.
