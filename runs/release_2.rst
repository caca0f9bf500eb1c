Release runs on the build of make_signoff_2
===========================================

``signoff run signoff/NAME.toml --release`` judged the files of
``make_signoff_2`` (tile of ``tile_signoff_11``, cluster of
``cluster_route_8``) from a checkout of commit 92de31d, whose flow inputs
equal those of ce06847, with the locked limits beside it, so ``lock`` ran
and passed. The tile's run took 48 minutes and ended before the cluster's
began. The cluster's took 35 minutes with 10 jobs, beside ``make handoff``.

::

   SIGNOFF PASS brezice_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS brezice_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's gate-level simulation of the final netlist passes every run from
every start::

   PASS  gatesim      24 of 24 items passed, 2799 s

In ``release_1`` the same check failed 6 of 12 runs on the final netlist
while the RTL and the synthesized netlist passed. The bench then drove its
scenario inputs on the rising edge of ``pclk``, racing the clock mux cell of
the routed netlist. It has driven them on the falling edge since commit
d6ec6e2, and the release bars now pass on the final netlist, which confirms
the race as the cause of that failure. The cluster's ``levels`` check reads
the tile's whole run ``tile_signoff_11`` under the build folder and passes::

   PASS  levels       1 of 1 items passed, 0 s

Both runs' ``record`` checks pass against ``runs/signoff.csv``, and every
figure below equals that of ``tile_signoff_11`` or ``cluster_signoff_9`` to
the digits given.

.. list-table:: figures of the release runs
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup at SS, func / capture / shift, ps
     - +6.4 / +70.0 / +1,335.5
     - +51.6 / +267.9 / +965.4
   * - hold at FF, ps
     - +0.9
     - +6.1
   * - power of the workload, mW
     - 19.20
     - 161.95
   * - static IR drop, worst rail
     - 0.364%
     - 1.351%
   * - ``lane_words_per_kcycle``, ``ll_tx_words_per_kcycle``, ``rx_latency_cycles``
     - 984, 981, 5
     - 984, 982, 5

``make handoff handoff-check`` ran on the same build folder at commit
3e5d35f and passed at both levels::

   check_handoff: brezice_tile passes
   check_handoff: brezice_cluster passes

The release bars and the hand-off check passing are what release 1.1 rests
on. signoff/pending is empty.
