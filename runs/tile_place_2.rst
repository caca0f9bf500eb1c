Tile placement at four steering sources
=======================================

With the size parameter set to 4 (``sizing``), ``.ci/run`` was run from a
fresh checkout with an empty build folder. It passed in 16 minutes: both
benches under signoff, the tile flow through detailed placement with the
flow checks in every mode and ``check_placed``, both early sign-off runs, the
four-state simulations, the IR estimate and every bad-input case.

.. image:: tile_place_2.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow (ps)
     - setup TNS, slow (ps)
     - hold WNS, fast (ps)
     - hold TNS, fast (ps)
   * - func
     - +2.7
     - 0
     - -5.2
     - -1357
   * - shift
     - +1387.0
     - 0
     - -5.2
     - -332
   * - capture
     - +33.1
     - 0
     - -5.2
     - -332

From the reports::

   outline          144.18 x 72.09 um
   instances        33754 placed, 1170 taps, 32584 cells
   flops            5943, lockup latches 16
   utilization      50.3% (4995.3 of 9931.5 um2, taps included)
   FIGURE slvt_cell_pct 0.06
   ir_early: worst 0.99 mV, 0.16% against 0.4%

The synthesized tile has 32,140 cells and the cluster top's own logic 11,346.
Setup is met in every mode with ideal clocks. Hold at the fast corner is
repaired after the clock tree, which this run does not build.
