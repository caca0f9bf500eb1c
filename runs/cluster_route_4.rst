The cluster routed on the rebuilt tile, with a 12 ps hold margin at global route
================================================================================

The global route of ``cluster_grt_6`` (B, hold margin 12 ps) was routed to
the end and finished with ``make cluster-gds cluster-picture`` at commit
5d782ef, on the tile of ``tile_signoff_6``. Every stage ran through
``make`` from a clean build folder, so these files rebuild from the
committed scripts.

.. image:: cluster_route_4.png

Detailed route
--------------

Twelve threads, to the end, in 1 h 15 min (2 h 28 min for
``cluster_route_3`` on the earlier machine)::

   [INFO DRT-0199]   Number of violations = 12785.
   [INFO DRT-0199]   Number of violations = 1670.
   [INFO DRT-0199]   Number of violations = 1227.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:08:43, elapsed time = 01:15:25, memory = 11354.32 (MB), peak = 15353.80 (MB)

Swaps in place
--------------

The route's own timing (the flow's constraints, all modes in one session,
extracted parasitics) read -2.2 ps of hold at FF, ``scan_in[9]`` into
slice 3, and -0.4 ps at ``ll_tx_data[225]`` into tile 0. The swap stage
mended both without new cells::

   before: fast setup WNS 270.2 ps, hold WNS -2.2 ps
   eco: 280 of 358 cells to SL
   eco: 5 cells on hold paths swapped one flavour slower
   after: slow setup WNS 93.1 ps, hold WNS 13.4 ps
   after: fast setup WNS 270.2 ps, hold WNS 0.1 ps

Sign-off's timing
-----------------

``signoff run signoff/brezice_cluster.toml -j 8 --only slack,electrical``
on the final files (run folder ``cluster_se_5``) passed both checks, and
failed only because the two pending rows of ``cluster_route_3`` had
nothing left under them. The rows were removed. Worst paths::

   setup/func/SS      0.094424 ns, u_reset_sync.u_hrst_sync.stage[1]_reg/QN to u_slice[0].p_hold_reg/D
   hold/func/FF       0.001905 ns, ll_tx_data[250] to u_tile[0]/ll_tx_data[250]
   setup/capture/SS   0.28177 ns, scan_en to u_tile[6]/scan_en
   hold/shift/FF      0.00178 ns, scan_in[12] to u_ahb_slave.ahb_hrdata[1]_reg/SI
   slew/func/SS       0 pins over; worst 0.2407 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_route_3
     - this run
   * - func hold at FF
     - -1.3 ps on 55 endpoints
     - +1.9 ps
   * - shift and capture hold at FF
     - +3.2 ps
     - +1.8 ps
   * - func setup at SS
     - +128.4 ps
     - +94.4 ps
   * - capture setup at SS
     - +138.9 ps
     - +281.8 ps
   * - pins over the transition limit
     - 4 (373.7 ps)
     - 0 (worst 240.7 ps)
   * - cells of the top
     - 26,722
     - 27,610

The project's own checks
------------------------

On the final files (``make flat-timing cluster-measure cluster-scan-shift
cluster-ir-shift``):

.. list-table::
   :header-rows: 1

   * - check
     - cluster_route_3
     - this run
   * - scan shift, 16 chains
     - pass, 3,204 to 3,215 bits
     - pass, 3,204 to 3,215 bits, within 0.21%
   * - static drop in shift
     - VDD 0.276%, VSS 0.320%
     - VDD 0.276%, VSS 0.320%
   * - SLVT share, whole cluster and top alone
     - 5.03%, 6.06%
     - 5.04%, 6.15%
   * - hold-buffer area, whole cluster and top alone
     - 3.13%, 4.11%
     - 3.14%, 4.13%
   * - ``pclk`` insertion, flat
     - 565.2 ps
     - 587.7 ps
   * - ``pclk`` skew, flat
     - 126.5 ps
     - 147.5 ps (fails, limit 100 ps)
   * - tiles' own insertion and skew
     - 278.9 to 283.9 ps, 65.9 to 66.3 ps
     - 274.3 to 274.4 ps, 65.3 ps
   * - flat hold at FF, func
     - -12.5 ps
     - -6.6 ps (TNS -1,194.9 ps)
   * - flat hold at FF, shift and capture
     - -8.0 ps
     - -18.2 ps (TNS -52.9 ps)
   * - flat setup at SS, func
     - +7.1 ps
     - +7.1 ps

Flat timing fails on skew and hold::

   flat_timing: pclk skew between g_group[1].u_pclk_mux.u_mux late 587.7, u_tile[7] early 434.6, shared to clock_trunk_0/Y with 5.6 ps of credit
   flat_timing: FAIL flat_pclk_skew_ps 147.5 ps is over the limit of 100 ps
   flat_timing: FAIL hold slack in func at the fast corner is -6.6 ps, TNS -1194.9 ps
   flat_timing: FAIL hold slack in shift at the fast corner is -18.2 ps, TNS -52.9 ps

The func misses are port inputs straight into the tiles' first registers
(worst ``ll_tx_data[250]`` into ``u_tile[0]``), which sign-off on the tile
views passes with +1.9 ps. The difference is the tile's own derate that
the views leave out (8.8 to 10.4 ps, ``cluster_grt_6``). The wider margin
at global route took the slice-to-tile configuration paths out of the
list, but the port paths stayed at the margin that the views show. The
shift miss is ``scan_in[12]`` into the AHB slave's first scan flop, whose
input delay in flat timing counts from a tile register's clock. The skew
now runs between the top's own group 1 registers, latest, and tile 7,
earliest, where ``cluster_route_3`` had it between two tiles.
