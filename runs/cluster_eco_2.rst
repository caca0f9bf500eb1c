Repair of the routed cluster, routed to the end
===============================================

``flow/cluster/5_3_eco.tcl`` (unchanged since ``cluster_eco_1``) was run on
the routed database of ``cluster_final_1`` (two capped passes), now with the
views of the repaired tile (``tile_eco_1``), whose ``pclk`` port buffer
delays the tile's clock by 11.7 ps at the slow corner. It ran directly on
twelve route threads, with the tile's swap stage and sign-off beside it on
three.

Extraction and repair
---------------------

Flow constraints, extracted parasitics of the capped route::

   before: slow setup WNS -5.4 ps, hold WNS -6.6 ps
   before: fast setup WNS 270.8 ps, hold WNS -7.4 ps

The chain buffers behind the top's ``pclk`` muxes turned SLVT as in
``cluster_eco_1``::

   eco: g_group\[0\].u_pclk_mux.u_mux, 616 registers, 3 chain buffers to SLVT, latest pclk 591.9 to 577.1 ps slow, 373.8 to 369.5 ps fast
   eco: g_group\[1\].u_pclk_mux.u_mux, 360 registers, 8 chain buffers to SLVT, latest pclk 618.6 to 585.0 ps slow, 374.6 to 365.9 ps fast
   eco: g_group\[2\].u_pclk_mux.u_mux, 317 registers, 0 chain buffers to SLVT, latest pclk 592.0 to 592.0 ps slow, 377.4 to 377.4 ps fast

Repair::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 16 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 1923 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1987 hold buffers.
   eco: 2019 cells added, resized or moved, 4019 nets touched

The 10 ps hold margin made every endpoint within 10 ps a repair target, and
the later tile clock moved the top-to-tile paths closer, hence 1,987 hold
buffers against 694 in ``cluster_eco_1``.

Detailed route from the guides
------------------------------

Every signal wire was destroyed and the router started from the guides::

   [INFO DRT-0199]   Number of violations = 12072.
   [INFO DRT-0199]   Number of violations = 1346.
   [INFO DRT-0199]   Number of violations = 1083.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 28:42:46, elapsed time = 03:12:40, memory = 12863.04 (MB), peak = 15984.90 (MB)
   eco: detailed route left 0 violations

The cluster is routed with no violation for the first time. Timing on the
new route, flow constraints::

   after: slow setup WNS -5.6 ps, hold WNS 12.0 ps
   after: fast setup WNS 267.6 ps, hold WNS -12.7 ps

The setup path is ``scan_en`` to ``u_tile[0]/scan_en`` in capture timing,
through RVT BUFx24 load buffers of fanout 60 to 96 (211.8 ps in the last).
The hold path runs inside ``u_slice[0]`` on ``tclk0``, from
``event_toggle[0]_reg`` to the first stage of its event synchronizer, whose
clock arrives 80 ps after the launch clock. Its two hold buffers were sized
on the global route's estimate.
