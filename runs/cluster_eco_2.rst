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

Threshold swaps
---------------

``flow/cluster/5_4_swap.tcl`` then swapped the scan enable tree in place, as
on the tile, and repaired setup by swaps alone::

   eco: 48 of 101 cells to SL
   after: slow setup WNS 13.7 ps, hold WNS 12.0 ps
   after: fast setup WNS 267.6 ps, hold WNS -12.7 ps

Fill, the final database and GDS followed (``6_finish``). The layout looks
as in ``cluster_final_1`` (picture ``cluster_final_1.png``), since no cell
moved by more than a site or two.

Sign-off in parts
-----------------

``signoff run signoff/brezice_cluster.toml --only`` with every check but
drc, twelve jobs, on these files and the constraints and pending list of
commit 5f0e935 (run ``cluster_signoff_2``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, placement, coverage, bench,
       rtl, grid, parasitics, crossings, corners, macros, power, mutants
     - pass
   * - gatesim
     - pass, 14 of 14
   * - ir
     - pass, VDD 1.19%, VSS 1.36% of the 2.0% share
   * - routing, lvs
     - pass once the stale pending rows were removed
   * - slack
     - setup met in every mode; hold met in func, -12.0 ps at FF in shift and
       capture on one endpoint (``u_slice[0].event_toggle[0]_reg`` to its
       synchronizer's first stage, capture clock 80 ps late)
   * - electrical
     - open: slew, 50 pins at SS, 71 at TT and 100 at FF, worst 369 ps at SS,
       all scan enable pins of ``u_slice[2]``
   * - sdc, exceptions, clocks, constrained
     - not ended when the machine was replaced
   * - drc
     - started alone afterwards on six jobs, not ended

The hold miss is the path named above, whose hold buffers were sized on the
capped route. The slew misses are on one scan enable branch of slice 2 that
the route from the guides made longer than the repair saw.

Own checks
----------

``scripts/measure_cluster.tcl``: 27,190 cells of the top's own (the locked
limit counts 28,000), SLVT 4.69% and hold buffers 3.25% of the whole
cluster. The scan shift simulation passed on all 16 chains (3,204 to 3,215
bits). Static drop in shift: tile VDD 0.053%, VSS 0.055%; cluster VDD
0.276%, VSS 0.320%.

``scripts/flat_timing.tcl`` with the fix of commit fa11341, which had
stopped after its first mode before::

   FIGURE flat_setup_wns_func_ps 10.9
   FIGURE flat_pclk_insertion_ps 587.9
   FIGURE flat_pclk_skew_ps 148.3
   FIGURE flat_hold_wns_func_ps -5.0
   FIGURE flat_hold_wns_shift_ps -12.0

The skew pair is ``g_group[2]`` of the top at 587.9 ps late against
``u_tile[6]`` at 434.0 ps early. The tiles' own trees read 279.6 to 285.0 ps
from their pins and 65.1 to 65.5 ps of skew. The flat func hold miss runs
from ``hresetn`` to the interrupt combiner (TNS -46.1 ps), which sign-off,
with the port's budget, finds met. Slow shift and capture and fast capture
had not finished when the machine was replaced, so the flat figures for
those modes are missing.
