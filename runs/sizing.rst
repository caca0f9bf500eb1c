Size parameter
==============

The tile was taken through placement at both ends of the size parameter's
range, with ``make tile-place STEER_SOURCES=8`` in ``build/`` and
``STEER_SOURCES=4`` in a build folder of its own, on the RTL of commit
5d97676. Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - figure
     - STEER_SOURCES = 8
     - STEER_SOURCES = 4
   * - synthesized cells
     - 34,086
     - 32,140
   * - placed instances (taps)
     - 35,826 (1,197)
     - 33,754 (1,170)
   * - flops
     - 5,919
     - 5,943
   * - outline
     - 147.42 x 73.71 um
     - 144.18 x 72.09 um
   * - utilization
     - 50.5%
     - 50.3%
   * - setup WNS, slow, func
     - +0.7 ps
     - +2.7 ps
   * - setup WNS, slow, shift and capture
     - +1375.7 and +23.5 ps
     - +1387.0 and +33.1 ps
   * - hold WNS, fast, before the tree
     - -5.2 ps
     - -5.2 ps

From ``reports/3_place_func.txt`` of the two builds::

   instances        35826 placed, 1197 taps, 34629 cells
   instances        33754 placed, 1170 taps, 32584 cells

Only the crossbar scales with the parameter, so the range moves the tile by
about 2,100 instances. Four sources come nearest the plan's 26,000, and the
tile is set to ``STEER_SOURCES`` = 4, which still serves every bifurcation
and reversal; throughput does not depend on it. At 4 the tile is still about
7,750 instances (30%) over the estimate, so the planned size is corrected to
about 33,800 placed instances and 32,100 synthesized cells. Nothing was
padded or cut. The planned flop count was close; the lane receivers and the
consensus arbiter were larger than planned (``synth_1``).
