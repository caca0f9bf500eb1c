Whole sign-off from an empty build folder
=========================================

``make signoff`` ran on a fresh clone of commit 0531f7e with ``build/`` a
new, empty folder under ``/var/cache``, thread counts as the Makefile pins
them (4 for every tool session, 12 for both detailed routes). It started at
15:27:46 and its last step ended at 20:17:23 (4 h 49.6 min in all). The tile's
sign-off and own checks ran beside the cluster's build, and the cluster's
own checks beside its sign-off. The tile's run is recorded as
``tile_signoff_10``, the cluster's build as ``cluster_route_7`` and its
sign-off as ``cluster_signoff_8``.

::

   SIGNOFF PASS brezice_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS brezice_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: every step passed

``lock`` is not applicable in the clone, which has no locked copy beside
it; the release runs (``tile_release_1``, ``cluster_release_1``) ran it and
passed.

Wall time by stage
------------------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - start
     - minutes
   * - tile
     - synthesis, floorplan, pins, grid
     - 15:27:47
     - 0.8
   * - tile
     - placement
     - 15:28:32
     - 4.7
   * - tile
     - clock tree, group balance, repair
     - 15:33:12
     - 2.5
   * - tile
     - global route
     - 15:35:43
     - 3.2
   * - tile
     - detailed route, first two passes
     - 15:38:55
     - 30.7
   * - tile
     - repair on the route and detailed route of every net
     - 16:09:34
     - 41.2
   * - tile
     - clock flavour balance and threshold swaps
     - 16:50:47
     - 3.0
   * - tile
     - finish, GDS, abstract and three timing views
     - 16:53:49
     - 1.6
   * - tile
     - sign-off, 4 jobs
     - 16:55:26
     - 39.2
   * - tile
     - own checks: measures, scan shift, shift IR, four-state
     - 17:34:37
     - 3.5
   * - cluster
     - synthesis, floorplan, grid, placement
     - 16:55:26
     - 1.8
   * - cluster
     - trunk and tree, balance, repair
     - 16:57:12
     - 5.2
   * - cluster
     - global route
     - 17:02:21
     - 10.0
   * - cluster
     - detailed route to the end
     - 17:12:19
     - 101.0
   * - cluster
     - clock flavour balance and threshold swaps
     - 18:53:18
     - 9.0
   * - cluster
     - finish and GDS with the tiles merged
     - 19:02:15
     - 0.7
   * - cluster
     - own checks: scan shift and its bad inputs, flat timing, measures, shift IR, four-state
     - 19:02:55
     - 49.6
   * - cluster
     - sign-off, 8 jobs
     - 19:02:55
     - 74.5

The machine also ran two release runs, the CI and other checks during the
cluster's route and sign-off, so the route took 101 minutes against 89 in
``cluster_route_6``.

Against the record
------------------

The tile came out identical to the build of ``tile_signoff_9``: the same
netlist, abstract and timing views byte for byte, and parasitics that differ
only in their date line. Its sign-off figures equal the recorded ones, and
sign-off's ``record`` check passed with every figure equal.

The cluster's stages are identical up to the balance of its tree. The
repair stage then mirrored 12,602 instances in detailed placement against
12,603 in the build of ``cluster_route_6``, from identical inputs, so its
global route, detailed route and swaps differ from there on. The figures
moved by less than the record's 2%:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster_route_6``, ``cluster_signoff_7``
     - ``cluster_route_7``, ``cluster_signoff_8``
   * - flat ``pclk`` skew
     - 86.3 ps (tile 4 late, tile 1 early)
     - 84.6 ps (tile 0 late, tile 7 early)
   * - flat ``pclk`` insertion
     - 569.8 ps
     - 568.8 ps
   * - flat setup at SS, func, shift, capture
     - +9.5, +962.5, +263.9 ps
     - +9.5, +959.7, +261.4 ps
   * - flat hold at FF, every mode
     - +2.9 ps
     - +2.9 ps
   * - top's own cells
     - 26,036
     - 26,035
   * - SLVT share and hold buffers, whole cluster
     - 4.60%, 5.00%
     - 4.59%, 5.00%
   * - after the swap stage, setup at SS and hold at FF
     - +52.8 ps, +6.3 ps
     - +56.0 ps, +6.9 ps
   * - sign-off setup at SS, func, capture, shift
     - +54.4, +296.2, +980.3 ps
     - +55.0, +292.5, +978.4 ps
   * - sign-off hold at FF, every mode
     - +6.6 ps
     - +6.9 ps
   * - worst slew
     - 283.0 ps
     - 271 ps
   * - IR, VDD and VSS
     - 1.19%, 1.36%
     - 1.19%, 1.36%

Own checks
----------

Every own step of ``make signoff`` passed:

::

   scan_shift: PASS tile 16 chains, 5943 shift cycles for 5943 flops and 16 lockup latches counted, 16 tails held by a latch, lengths within 0.20% of their group means
   scan_shift: PASS cluster 16 chains, 51374 shift cycles for 51374 flops and 144 lockup latches counted, 16 tails held by a latch, lengths within 0.21% of their mean
   case scan_lockup_swap: scan_shift: FAIL chain  1 tclk0 length 373 bits 373, 166 output bits differ from the bits shifted in
   flat_timing: pass at the slow corner in func, shift, capture
   flat_timing: pass at the fast corner in func, shift, capture
   ir_shift: VDD 4.560 mW, worst drop 0.365 mV, 0.052% of 0.70 V against 0.4%
   ir_shift: VSS 4.560 mW, worst drop 0.387 mV, 0.055% of 0.70 V against 0.4%
   ir_shift: VDD 39.900 mW, worst drop 1.930 mV, 0.276% of 0.70 V against 2.0%
   ir_shift: VSS 39.900 mW, worst drop 2.230 mV, 0.319% of 0.70 V against 2.0%
   xcheck tile: pass
   xcheck cluster: pass

The tile measures gave utilization 56.58%, SLVT 4.46%, hold buffers 5.27%,
``pclk`` insertion 309.9 ps and skew 56.8 ps. The cluster measures gave
SLVT 4.59% and hold buffers 5.00% for the whole cluster, and 6.24% and
1.92% for the top alone.

The checks added after 0531f7e (the worst hops between phase groups in the
flat timing, the unknown-value case of the scan shift simulation, the
crossing check and the hand-off views) were run on the same build folder at
the release commit, as given in ``release_1``.

.. image:: cluster_route_7.png
