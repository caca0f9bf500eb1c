Whole sign-off of the rebuilt tile
==================================

``signoff run signoff/brezice_tile.toml -j 12 --record`` on the files of
``tile_eco_3``, with the constraints and pending list of commit bf4b14e,
which took the slew row off the list. It took 32 minutes, beside the
cluster's placement and tree stages on four threads. The verdict line::

   SIGNOFF PASS brezice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

This is the tile's first SIGNOFF PASS. The tile's figures in
``runs/signoff.csv`` were rewritten by this run.

.. list-table::
   :header-rows: 1

   * - check
     - tile_signoff_3 (files of tile_eco_2)
     - tile_signoff_4 (files of tile_eco_3)
   * - setup, slow corner
     - func +9.0 ps, capture +66.9 ps, shift +1,366.8 ps
     - func +7.1 ps, capture +80.5 ps, shift +1,403.8 ps
   * - hold, fast corner
     - +2.7 ps
     - +3.1 ps func, +3.8 ps shift and capture
   * - slew
     - 5 pins at SS, worst 532 ps
     - pass
   * - ir, functional
     - VDD 0.307%, VSS 0.347%
     - VDD 0.32%, VSS 0.34%
   * - power, workload
     - 19.30 mW
     - 19.30 mW
   * - drc, lvs, routing, gatesim (20 runs)
     - pass
     - pass
   * - mutants
     - 30 of 30 and 17 of 20
     - pass, the same survivors 90, 97 and 107
   * - sdc, clocks, constrained, exceptions
     - pass
     - pass

Not checked in full: the drc ran its deck on 36 of the die's 120 windows,
as it draws them, and left 14,763 markers in 15 rules that stock blocks
break too unjudged. LVS traced the GDS's metal and vias to the cells' pins,
since the kit has no LVS deck.

The own checks on the same files: ``scripts/measure_tile.tcl`` (figures in
``tile_eco_3``), the scan shift simulation (16 chains pass) and the static
drop in shift with half the flops toggling (``scripts/ir_shift.tcl``)::

   ir_shift: VDD 4.570 mW, worst drop 0.371 mV, 0.053% of 0.70 V against 0.4%
   FIGURE ir_shift_tile_VSS_pct 0.056

They were run directly on the files rather than through ``make``, whose
stamps, after this session's changes to the flow's Makefile, would have
rebuilt the tile from its floorplan.
