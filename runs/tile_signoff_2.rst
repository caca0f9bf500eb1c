Whole sign-off of the repaired tile
===================================

``signoff run signoff/brezice_tile.toml -j 6 --record`` on the files of
``tile_eco_1`` (commit 796cc70), 66 minutes. The verdict line::

   SIGNOFF FAIL brezice_tile (not signed off): 24 passed; failed: ir, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every item that failed is either a miss on the pending list or a pending row
that the repair had made stale. The stale rows were removed after the run:
``slack:setup/func/SS``, ``slack:hold/*``, ``electrical:port_buffers`` and
``ir:drop/VSS``. No whole run was made with the corrected list.

.. list-table::
   :header-rows: 1

   * - check
     - tile_signoff_1
     - tile_signoff_2
   * - setup, func, SS
     - -8.7 ps, 2 endpoints
     - met
   * - setup, capture, SS
     - -8.3 ps, 4 endpoints
     - -1.2 ps, 1 endpoint (``scan_en`` to a lane receiver's clock gate)
   * - hold
     - -0.7 ps
     - met (+2.7 ps worst)
   * - slew
     - 337 pins, worst 378 ps
     - 5 pins at SS, 2 at TT and FF, worst 532 ps
   * - port buffers
     - 6 ports without one
     - met
   * - ir, VSS and VDD
     - VSS 0.414%
     - VSS 0.347% (2.43 mV at ``clock_mux_driver_1``), VDD 0.307%
   * - drc, lvs, routing
     - pass
     - pass
   * - gatesim, mutants
     - pass, 28 of 30 and 15 of 20
     - pass, 28 of 30 and 15 of 20 (this run's bench)

The five slew pins are the crossbar select inputs of ``g_index[3]`` and
``g_index[7]`` on one net, which the wire buffer ``wire6219`` (BUFx2) drives
41 um along the band. The repair fixed slew on extracted parasitics of the
old route, and the new route from the guides lengthened this net. The
capture miss is the same kind of change on the scan enable tree. Both need
a repair after the new route; a first pass that keeps the routed wires is
not usable on this router (run ``tile_eco_1``), so a second repair would
cost another full route.

The bench that the run judged is the one before the mutant tests of
``tile_mutants_3``, which were merged after it.
