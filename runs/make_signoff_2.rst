Whole sign-off after the lane set mend
======================================

``make signoff`` ran on a fresh clone of commit ce06847 with ``build/`` a
new, empty folder under ``/var/cache``, thread counts as the Makefile pins
them (4 for every tool session, 12 for both detailed routes). It started at
06:06:44. At 06:38, while the tile was in detailed route, the clone was
fast-forwarded to 4c3eb55, whose commits change only the tile bench and the
documents, which no flow stage reads, so the tile's sign-off ran the new
framing checks. The tile's run is ``tile_signoff_11``, the cluster's build
``cluster_route_8`` and its sign-off ``cluster_signoff_9``.

The tile's sign-off step failed, on bookkeeping only::

   FAIL  gatesim      24 of 25 items passed, 2716 s
           fail pending/*: nothing fails under the pending row brezice_tile:gatesim: remove the row
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 4559, recorded as 4547 (within 0.02)
   SIGNOFF FAIL brezice_tile (not signed off): 25 passed; failed: gatesim, record

The final netlist now passes gate-level simulation with the bench that
drives on the falling edge, so the pending row of release 1.0 was removed,
and with it the cluster's ``levels`` row that followed from it (commit
78e5f62). The new netlist has 4,559 endpoints under the timing exceptions
against 4,547, which the record had to take. The tile's sign-off was then run again on the same files with
``--record`` (08:14 to 08:57), before the cluster's sign-off began at
09:01::

   SIGNOFF PASS brezice_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The cluster's sign-off, which reads that run in its ``levels`` check, and
every own check then passed::

   SIGNOFF PASS brezice_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: cluster-signoff ended 09:41:29
   make signoff: failed: tile-signoff

``make signoff`` itself therefore ends with the tile's first sign-off step
listed as failed. Its log lost the lines before the cluster's own checks,
because the step that runs them sends its output through ``tee
/dev/stderr``, which truncates a log file that stderr is redirected to. The
stage times below come from the stage logs.

Wall time by stage
------------------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - end
     - minutes
   * - tile
     - synthesis, floorplan, pins, grid
     - 06:07:47
     - 1.0
   * - tile
     - placement
     - 06:13:09
     - 5.4
   * - tile
     - clock tree, group balance, repair
     - 06:16:07
     - 3.0
   * - tile
     - global route
     - 06:19:15
     - 3.1
   * - tile
     - detailed route, first pass
     - 06:39:59
     - 20.7
   * - tile
     - repair on the route and detailed route of every net
     - 07:18:42
     - 38.7
   * - tile
     - clock flavour balance and threshold swaps
     - 07:22:05
     - 3.4
   * - tile
     - finish, GDS, abstract and three timing views
     - 07:23:59
     - 1.9
   * - tile
     - sign-off, 4 jobs (first step)
     - 08:11:07
     - 47.0
   * - tile
     - own checks: measures, scan shift, shift IR, four-state
     - 08:14:48
     - 3.7
   * - tile
     - sign-off again with ``--record``, 4 jobs
     - 08:57:04
     - 42.4
   * - cluster
     - synthesis, floorplan, grid
     - 07:24:39
     - 0.5
   * - cluster
     - placement
     - 07:26:10
     - 1.5
   * - cluster
     - trunk and tree, balance, repair
     - 07:33:47
     - 7.6
   * - cluster
     - global route
     - 07:44:55
     - 11.1
   * - cluster
     - detailed route to the end
     - 08:49:50
     - 64.9
   * - cluster
     - clock flavour balance and threshold swaps
     - 09:00:33
     - 10.7
   * - cluster
     - finish and GDS with the tiles merged
     - 09:01:06
     - 0.5
   * - cluster
     - own checks: scan shift and its bad inputs, flat timing, measures, shift IR, four-state
     - 09:29:45
     - 28.6
   * - cluster
     - sign-off, 8 jobs
     - 09:41:29
     - 40.3

The cluster's detailed route needed 64.9 minutes against 101.0 in
``cluster_route_7``, with the CI and the tile's sign-off beside it.

Against the previous build
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``make_signoff_1``
     - ``make_signoff_2``
   * - tile sign-off setup at SS, func, capture, shift
     - +9.5, +79.2, +1,360.2 ps
     - +6.4, +70.0, +1,335.5 ps
   * - tile sign-off hold at FF
     - +2.8 ps
     - +0.9 ps
   * - tile IR, VDD and VSS
     - 0.311%, 0.320%
     - 0.357%, 0.364%
   * - tile power, workload
     - 19.29 mW
     - 19.20 mW
   * - tile utilization, SLVT, hold buffers
     - 56.58%, 4.46%, 5.27%
     - 56.29%, 4.49%, 5.00%
   * - tile ``pclk`` insertion and skew, alone
     - 309.9, 56.8 ps
     - 308.7, 62.1 ps
   * - tile instances placed, routed without fillers
     - 33,792, 40,710
     - 33,832, 40,493
   * - flat setup at SS, func, shift, capture
     - +9.5, +959.7, +261.4 ps
     - +10.2, +962.9, +221.3 ps
   * - flat hold at FF, every mode
     - +2.9 ps
     - +0.9 ps
   * - flat ``pclk`` insertion and skew
     - 568.8, 84.6 ps
     - 559.2, 93.5 ps (tile 6 late, tile 0 early)
   * - top's own cells, SLVT and hold buffers of the whole cluster
     - 26,035, 4.59%, 5.00%
     - 25,944, 4.62%, 4.74%
   * - cluster after the swap stage, setup at SS and hold at FF
     - +56.0, +6.9 ps
     - +50.2, +5.8 ps
   * - cluster sign-off setup at SS, func, capture, shift
     - +55.0, +292.5, +978.4 ps
     - +51.6, +267.9, +965.4 ps
   * - cluster sign-off hold at FF, every mode
     - +6.9 ps
     - +6.1 ps
   * - cluster worst slew
     - 271 ps
     - 278 ps
   * - cluster IR, VDD and VSS
     - 1.19%, 1.36%
     - 1.19%, 1.35%
   * - cluster power, workload
     - 162.7 mW
     - 161.9 mW

The tile's worst hold path, +0.9 ps at FF in every mode, runs inside the
crossbar from ``g_t1[7].t1_data[1]`` to a scan input of
``g_index[7].t2_word[0]``, and the flat timing finds the same path. The
tile's skew alone grew by 5.3 ps, and with it the flat skew by 8.9 ps, to
6.5 ps under the limit.

Own checks
----------

::

   scan_shift: PASS tile 16 chains, 5959 shift cycles for 5959 flops and 16 lockup latches counted, 16 tails held by a latch, lengths within 0.20% of their group means
   scan_shift: PASS cluster 16 chains, 51502 shift cycles for 51502 flops and 144 lockup latches counted, 16 tails held by a latch, lengths within 0.21% of their mean
   case scan_lockup_swap: scan_shift: FAIL chain  1 tclk0 length 374 bits 374, 167 output bits differ from the bits shifted in
   case scan_unknown_input: scan_shift: FAIL chain  5 tclk1 length 373 bits 373, scan_out after the fill depends on the initial state, so it would be unknown
   flat_timing: pass at the slow corner in func, shift, capture
   flat_timing: pass at the fast corner in func, shift, capture
   ir_shift: VDD 4.550 mW, worst drop 0.389 mV, 0.056% of 0.70 V against 0.4%
   ir_shift: VSS 4.550 mW, worst drop 0.413 mV, 0.059% of 0.70 V against 0.4%
   ir_shift: VDD 39.800 mW, worst drop 1.920 mV, 0.274% of 0.70 V against 2.0%
   ir_shift: VSS 39.800 mW, worst drop 2.230 mV, 0.319% of 0.70 V against 2.0%
   xcheck tile: pass
   xcheck cluster: pass

Not run
-------

No release run (``--release``) was made on this build, and the hand-off
views (``make handoff``, ``handoff-check``) were not built from it.

.. image:: cluster_route_8.png
