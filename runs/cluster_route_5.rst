The cluster routed on the tile that holds its inputs, top clocks centred
=======================================================================

Build A of ``cluster_grt_7`` (top clock offset -18 ps, fresh global route
after the repair) was routed to the end with ``make cluster-route`` at
commit 68a8594 on twelve threads, in 1 h 28 min beside the tile's sign-off::

   [INFO DRT-0199]   Number of violations = 12590.
   [INFO DRT-0199]   Number of violations = 1603.
   [INFO DRT-0199]   Number of violations = 1228.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

The tile's swap stage for sign-off's margins came after the cluster's
placement, so the cluster was placed, repaired and globally routed on the
tile views of ``tile_signoff_7`` and swapped, finished and signed off on
those of ``tile_signoff_8``, which differ by up to 2 ps in their arcs and not
at all in their abstract. The swap, finish and stream-out stages were run
with make's environment and commands, because make would have placed the
cluster again on the new views. A clean ``make`` places it on the final
views.

Swaps in place::

   before: slow setup WNS 58.4 ps, hold WNS 24.6 ps
   before: fast setup WNS 251.4 ps, hold WNS 8.0 ps
   eco: 273 of 351 cells to SL
   eco: 0 cells on hold paths swapped one flavour slower

.. image:: cluster_route_5.png

Clock arrivals
--------------

Register clock arrivals at the slow corner on the final files, the middle of
early and late:

.. list-table::
   :header-rows: 1

   * - registers
     - ``pclk`` pin, cluster_route_4
     - ``pclk`` pin, this run
     - mean, this run
   * - top
     -
     -
     - 486.5 ps (531.0 ps)
   * - tiles 0 and 1
     - 269.5 ps, 267.7 ps
     - 253.4 ps, 252.7 ps
     - 495.9 ps, 495.2 ps
   * - tiles 2 and 3
     - 262.7 ps, 263.2 ps
     - 262.5 ps, 262.3 ps
     - 505.2 ps, 504.9 ps
   * - tiles 4 and 5
     - 252.9 ps, 253.1 ps
     - 249.0 ps, 249.0 ps
     - 491.6 ps, 491.6 ps
   * - tiles 6 and 7
     - 243.5 ps, 242.2 ps
     - 248.6 ps, 247.7 ps
     - 491.2 ps, 490.2 ps

With the trunk kept on M5 to M7 the tile pins lie within 14.8 ps (27.3 ps
before). Tiles 2 and 3 are the late pair now, by 9 to 15 ps; what slows
their branch was not traced. The top's registers
came 9 ps before the tiles' mean rather than centred, and their own middles
spread over 467 to 510 ps.

The project's own checks
------------------------

Run with the commands of ``flow/measure.mk`` and ``flow/checks.mk`` on the
final files:

.. list-table::
   :header-rows: 1

   * - check
     - cluster_route_4
     - this run
   * - ``pclk`` skew, flat
     - 147.5 ps (top's group 1 late, tile 7 early)
     - 114.8 ps, fails (tile 2 late 556.6 ps, the top's group 0 early 436.2 ps)
   * - ``pclk`` insertion, flat
     - 587.7 ps
     - 556.6 ps
   * - tiles' own insertion and skew
     - 274.3 to 274.4 ps, 65.3 ps
     - 276.0 to 276.2 ps, 66.8 ps
   * - flat hold at FF
     - -6.6 ps func, -18.2 ps shift and capture
     - +3.9 ps in every mode
   * - flat setup at SS
     - func +7.1 ps, shift +905.1 ps, capture +274.2 ps
     - func +9.0 ps, shift +947.1 ps, capture +237.8 ps
   * - scan shift, 16 chains
     - pass, 3,204 to 3,215 bits
     - pass, 3,204 to 3,215 bits, within 0.21%
   * - static drop in shift
     - VDD 0.276%, VSS 0.320%
     - VDD 0.277%, VSS 0.320%
   * - SLVT share, whole cluster and top alone
     - 5.04%, 6.15%
     - 4.79%, 6.46%
   * - hold-buffer area, whole cluster and top alone
     - 3.14%, 4.13%
     - 4.99%, 1.82%
   * - cells of the top
     - 27,610
     - 25,964

Flat hold now passes: the worst path in every mode is inside a tile, at the
tile's own +3.9 ps. The skew still fails. Between the tiles alone, tile 2
late (556.6 ps) against tile 7 early (440.1 ps) already reads 110.9 ps, so
the late branch to tiles 2 and 3 is the first cause; the top's registers,
9 ps early and spread over 43 ps, are the second. Each tile keeps 66.8 ps of its own, and 5%
derates on the 200 ps of trunk that two tiles do not share (the pins at
about 250 ps, the shared root about 55 ps) add about 20 ps, so the budget
left for the trunk's balance and the top's registers is about 13 ps.
