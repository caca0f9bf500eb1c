Clock balance of the cluster top against the tiles
==================================================

The flat timing of ``cluster_eco_2`` put the skew across the cluster at
148.3 ps against 100 ps, between the top's own registers (late) and tile 6
(early) at the slow corner. The top's registers hang from four clock muxes
that take ``pclk`` at the trunk's root, about 74 ps from the port at the slow
corner, while the tile pins sit at the trunk's leaves, about 260 ps. The
balance stage filled the difference with chains of BUFx4 (17 on the path
below), matched at the fast corner::

   pclk (in)                                   22.1
   clock_trunk_17/Y (BUFx12f_ASAP7_75t_SL)     74.0
   g_group[1].u_pclk_mux.u_mux/Y (AO22x2)     104.4
   clock_balance_* (ten BUFx4 behind the mux) 309.3
   clock_balance_* (seven ahead of a branch)  463.9
   u_timeout_prescaler.period[10]_reg/CLK     520.4

A chain of cells slows down more between the fast and the slow corner than
the trunk, whose delay is mostly wire, so a match at the fast corner leaves
the top late at the slow one.

Trials
------

Each trial ran the cluster's tree and balance stages on one placed cluster
(commit bf50c08's placement, with timing views written from the tile's
clock-tree database, ``4_cts``, on estimated parasitics), and read the
``pclk`` arrival at every register of the top (1,293 on ``pclk``) with
placement parasitics. Figures are in ps, without credit for common path
pessimism.

.. list-table::
   :header-rows: 1

   * - trial
     - mean, slow corner, tiles / top
     - mean, fast corner, tiles / top
     - top's latest register, slow corner, early and late
     - spread at the slow corner
   * - A: LVT trees, match at the fast corner (as in ``cluster_eco_2``)
     - 484.7 / 556.7
     - 333.9 / 337.8
     - 542.8, 622.4
     - 173.3
   * - B: SLVT trees, match at the fast corner
     - 484.7 / about 538 (from the latest register; the database was replaced by C's before the mean was read)
     - 333.9 / 333.2 to 340.7 by mux (balance stage's own figures)
     - 520.5, 591.0
     - 141.9
   * - C: SLVT trees, muxes fed from the trunk leaf nearest the root
     - 484.7 / 650.3
     - 333.9 / 445.6
     -
     -
   * - D: SLVT trees, match at the slow corner
     - 484.7 / 489.8
     - 333.9 / 312.6
     - 478.4, 542.8
     - 93.7

The tiles' mean is the mean trunk arrival at the tile pins (261.5 ps slow,
194.0 ps fast) plus the middle of the view's earliest and latest register
(223.2 ps slow, 139.9 ps fast). The spread is the top's latest late arrival
less the earliest tile register's early arrival (449.1 ps).

Trial D brings the skew under the limit at this stage. Its cost is at the
fast corner, where the top's registers come 21.3 ps ahead of the tiles'.
The port budgets count from the mean arrival at the top's registers, so
hold on the paths from the cluster's ports into the tiles loses about that
much, which the hold repair must take up. B alone gains 31 ps of skew and
keeps the fast corner matched, but leaves 141.9 ps. C was dropped, since each
mux serves slices up to 450 um away and its branches alone are longer than a
tile's tree.

Change
------

``flow/cluster/4_1_cts.tcl`` builds the top's trees from SLVT BUFx12 and
``flow/cluster/4_2_balance.tcl`` inserts SLVT BUFx4, matched at the slow
corner (commits bf50c08 and the one that adds this record). These are
placement estimates with the tile's clock-tree views; the routed cluster has
not been built with the change, so the skew across the cluster after routing
is not yet measured.
