The cluster to global route on the rebuilt tile, with a wider hold margin
=========================================================================

The cluster was built again with ``make cluster-grt`` on the views of the
tile of ``tile_signoff_6``. Floorplan to the tree took 8 minutes on four
threads, and the tree balanced as in ``cluster_grt_5``::

   trunk pclk, slow corner: tile pins 270.5 to 272.9 ps, tile latency 242.2 ps, target 529.9 ps
   4_3: [INFO RSZ-0032] Inserted 1831 hold buffers.

Global route was run twice from the same tree, first with the flow's 8 ps
hold margin (A) and then with 12 ps at this stage alone (B, kept). Both end
with no overflow on any layer. Each mode's constraints were then read in a
session of its own on ``5_1_grt.odb``, routed again globally and timed on
the estimate. Flat timing (the project's script) was run at the fast corner
on the global route's netlist and estimated parasitics with the tile's final
netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - A, margin 8 ps
     - B, margin 12 ps
   * - hold buffers at global route
     - 173
     - 1,012
   * - cells of the top
     - 26,771
     - 27,610
   * - func setup at SS
     - +64.0
     - +49.9
   * - func hold at FF
     - +3.3
     - +9.7
   * - shift and capture hold at FF
     - not timed
     - +9.1
   * - capture setup at SS
     - not timed
     - +134.4
   * - flat hold at FF, func
     - -1.6 (TNS -30.7)
     - met
   * - flat hold at FF, shift
     - not timed
     - -5.4 (TNS -15.1)

The worst func hold of A is ``ll_tx_data[1506]`` into ``u_tile[5]``, the
port budget that the last routed cluster missed by 1.3 ps
(``cluster_route_3``). The flat shift miss of B is the known one, a scan
input into the AHB slave's first scan flop (``scan_in[14]`` to
``u_ahb_slave.ahb_hrdata[14]_reg/SI``), whose input delay in flat timing
counts from a tile register's clock, 55 ps earlier than the top's own. No
pin is over the transition limit in either.

The 12 ps margin costs 839 cells and 14 ps of setup, and leaves 390 cells
under the locked 28,000. It was put into the flow as
``CLUSTER_GRT_HOLD_MARGIN``.

Tile check derate, tried and dropped
------------------------------------

The tile's views are written without derates, and the constraints derate
cell and net delays only, so the hold that a view asks at a tile pin lacks
the derate of the tile's own clock and input paths. On the routed tile at
the fast corner the 5% derates raise the hold at ``ll_tx_data[0]``,
``[100]`` and ``[106]`` by 8.8 to 10.4 ps (130.3 to 139.1 ps at
``[106]``). A hold repair that raised the views' hold checks by a tenth
(``set_timing_derate -early -cell_check 1.10`` on the tile's library cells;
on the instances it has no effect) inserted 5,315 hold buffers at the tree
stage against 1,831, which would put the top about 3,500 cells over the
locked 28,000. It was stopped before global route. The wider margin at
global route alone meets flat func hold on the estimate.
