Tile placement, first full-size pass
====================================

``make tile-place`` took the tile from RTL to a detailed placement with scan
chains stitched: synthesis, floorplan, pins, grid, SDFH swap, timing-driven
global placement, stitching, design repair, timing repair at the slow corner
and detailed placement. The RTL was that of commit e2e5445 at
``STEER_SOURCES`` = 8. Clocks are ideal at this stage.

.. image:: tile_place_1.png
   :width: 600

Lane columns (one colour a lane) hold the southern 60% of the outline, the
crossbar (orange) is the band above them, and ``ltssm_bank`` and
``consensus_arbiter`` (dark) sit at its centre.

From ``build/brezice_tile/reports/3_place_func.txt``::

   outline          147.42 x 73.71 um
   instances        35695 placed, 1197 taps, 34498 cells
   flops            5919, lockup latches 16
   utilization      50.2% (5219.3 of 10393.4 um2, taps included)
   setup slow       WNS      5.2 ps, TNS        0.0 ps
   hold  fast       WNS     -5.2 ps, TNS    -1402.0 ps

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow (ps)
     - setup TNS, slow (ps)
     - hold WNS, fast (ps)
     - hold TNS, fast (ps)
   * - func
     - +5.2
     - 0
     - -5.2
     - -1402
   * - shift
     - +1360.4
     - 0
     - -5.2
     - -329
   * - capture
     - +31.6
     - 0
     - -5.2
     - -329

Setup is met in every mode at placement, well inside a margin of 5% of
the period. Hold is not repaired before the clock tree, so the fast-corner
misses are expected here; they are the clock tree stage's work.

Two settings were found by failing runs. Timing-driven global placement
diverged (GPL-0305, "RePlAce diverged during gradient descent") when it kept
its trial buffers, so it keeps none (``-keep_resize_below_overflow 0``).
Legalization moved cells on the LTSSM control paths by enough to cost up to
150 ps, so timing repair runs again after detailed placement.

The scan chains are 16 of 369 to 372 flops (0.82% spread), each clocked by
its own test clock, with a lockup latch at each end. Utilization is 50.2%
against 57%, because the outline counts every flop as SDFHx1 and adds 15%;
the outline is fixed from the first routed pass.

Not run here: clock tree, hold repair, routing. The shift-mode flow check
reported 4,848 unconstrained endpoints at this commit.
