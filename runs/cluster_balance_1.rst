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

With the routed tile's views
----------------------------

The cluster was then placed and its trees built with the views of the
signed-off tile (``tile_eco_3``), in the flow's own build. Tiles' mean
arrival: 501.3 ps slow, 345.7 ps fast. The earliest tile register reads
462.6 ps at the slow corner and the tiles alone spread 77.4 ps.

.. list-table::
   :header-rows: 1

   * - balance
     - top's mean, slow / fast, against the tiles'
     - spread at the slow corner
     - repair after the tree
   * - slow match, chain step measured after each pass
     - +19.8 / -13.2
     - 121.0
     -
   * - slow match, fixed 20 ps step
     - -5.1 / -29.1
     - 84.7
     - 4,742 hold endpoints, 6,226 hold buffers; the top's own hold buffers
       9.13% of its area (limit 8%), 29,887 cells of its own (locked limit
       28,000)
   * - BUFx12f chains with 40 um hops
     - +33.8 / +7.2 (overshot)
     -
     -
   * - BUFx12f chains with 80 um hops
     - +41.4 / +18.3 (overshot)
     -
     -
   * - slow match plus 16 ps, fixed step
     - +15.7 / -15.8
     - 106.3
     - 1,647 hold endpoints, 2,023 hold buffers; 3.16% of the top's area,
       25,691 cells of its own

The measured step overshot because the first buffers behind a mux take its
wire off the mux and add less than the later ones; the balance now divides by
a fixed 20 ps. At every balance the top's registers move about 24 ps
further from the tiles between the fast and the slow corner, and chains of
BUFx12f with wire between them (trunk-like, tried because the trunk is
mostly wire) moved them as much, so the difference does not come from the
chains' cells. Because the port budgets count from the mean arrival at the
top's registers, every picosecond that the top runs ahead at the fast corner
is lost by hold on the ports into the tiles, and the repair of 29 ps took the
top over its hold-buffer and cell limits.

The slow match plus 16 ps is the balance kept (``TOP_CLOCK_OFFSET``). Its
spread of 106.3 ps carries no credit for the shared trunk, which sign-off's
skew takes off. The global route of the slow-match build had no overflow,
setup +24.8 ps and hold +2.4 ps after 535 more hold buffers. The flow's
own build with the kept balance (commit a95dc48) reached global route with no
overflow, setup +30.7 ps at the slow corner and hold +3.6 ps at the fast one
after 606 more hold buffers, but hold -1.9 ps at the slow corner, which the
repair left. No routed cluster has been built with either balance.

Left to do: hold at the ports could be budgeted inside the tile, whose own
repair would then absorb a top that runs ahead at the fast corner, so that
the balance can match exactly at the slow corner (spread 84.7 ps). That
needs the tile built again.

Change
------

``flow/cluster/4_1_cts.tcl`` builds the top's trees from SLVT BUFx12 and
``flow/cluster/4_2_balance.tcl`` inserts SLVT BUFx4 with a fixed step,
matched at the slow corner plus ``TOP_CLOCK_OFFSET`` (16 ps). All figures
here rest on placement parasitics; the skew across the routed cluster is not
yet measured.
