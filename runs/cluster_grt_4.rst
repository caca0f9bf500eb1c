Leaf buffers on the tile trunks, and views for the slew they give
=================================================================

The routed cluster of run ``cluster_route_3`` missed hold at the fast corner
by 1.3 ps at the link-layer inputs of tile 1, and the flat timing of the
same files missed by 12.5 ps where slice 1's configuration registers feed
tile 1's input registers. The tile's view passed both. In the flat path the
tile's ``pclk`` port buffer took 40.2 ps at the fast corner, about twice its
delay on a sharp edge::

   54.4  193.7 ^ clock_trunk_5/Y (BUFx12f_ASAP7_75t_SL)
   40.2  233.9 ^ u_tile[1]/port_buffer_1/Y (BUFx12f_ASAP7_75t_SL)

The slews at the tiles' ``pclk`` pins on the extracted route, one corner in
each session, were::

   tile          0     1     2     3     4     5     6     7
   fast (ps)   64.6  77.4  54.1  59.4  46.3  43.2  31.0  35.2
   slow (ps)   69.5  79.8  58.6  61.1  50.0  46.8  34.1  36.3

The trunk's last node fed two tiles over half a tile pitch of wire each, and
the views are scalar models written with no slew at the clock pins. Tile 1,
with the slowest edge, clocked its registers later than its view said, and
at the slow corner the same effect put tile 1's latest register last in the
cluster's skew.

Changes
-------

- ``trunk_branch`` puts a buffer straight above each leaf's pins. The scan
  enable trunk uses the same procedure and gains a buffer at each of its 26
  bins.
- The views are written with the slew that these buffers give at the tile
  pins on the placed trunk (at most 11.3 ps slow and 7.8 ps fast on this
  run), rounded up to 12 ps slow, 9 ps typical and 8 ps fast.
- The views' data inputs lose their ``BUFx4`` driving cell. Its delay was
  counted into every input arc, and the fast view's hold at the inputs was
  2.3 to 9.1 ps less than without it (671 pins, 3.0 ps on average;
  ``ll_tx_data[106]`` 127.2 ps before, 130.3 ps after).

The cluster was rebuilt from placement with these files in a folder of its
own, on four threads. Placement, tree and balance were shared, and the
repair and global route stages were run with a hold margin of 5 ps (A) and
8 ps (B).

Results
-------

::

   trunk pclk, slow corner: tile pins 270.5 to 272.9 ps, tile latency 242.2 ps, target 529.9 ps

The trunk's arrival at the tile pins rose by 9.5 ps with the leaf buffers,
and the tile latency read from the slow view by 3.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - A (5 ps)
     - B (8 ps)
   * - hold buffers at the tree stage
     - 1,082
     - 1,831
   * - hold buffers at global route
     - 135
     - 448
   * - own cells, taps apart
     - 25,977
     - 27,044
   * - fresh global route, func setup at SS
     - +72.3
     - +69.9
   * - func hold at FF
     - +4.3
     - +3.8
   * - shift and capture hold at FF
     - +1.3
     - +6.7
   * - pins over the transition limit
     - 0
     - 0

The fresh global route is a session of its own on the stage's database with
each mode's sign-off constraints. The worst func hold in both is inside the
slices (scan hops between their own registers); the worst tile input is
``u_tile[2]/ll_tx_data[230]`` at +7.0 ps in A. The worst shift and capture
hold in A is slice 0's configuration registers at +1.3 ps. The run with
cluster_route_3's files needed 2,037 and 668 hold buffers at the same
stages with a 5 ps margin.

B was taken to detailed routing, and the flow's cluster hold margin is 8 ps
(``CLUSTER_HOLD_MARGIN``); the tile keeps 5 ps. That route, on twelve
threads, was at 1,091 violations in a late pass after two hours when the
machine was replaced; its database was lost and it gave no result.
The stage's own hold report after it resets the trunk derate read -15.0 ps
(A) and -5.2 ps (B), against the fresh session's figures above, as in the
earlier runs. Not checked here: the slews at the tile pins after routing.
