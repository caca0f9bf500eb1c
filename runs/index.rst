Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner for setup and the fast corner for hold, in the functional
mode, in ps. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - `synth_1 <synth_1.rst>`_
     - tile, cluster top
     - e2e5445
     - synthesis
     -
     -
     -
     -
     -
     - 4,607 and 1,735
   * - `ir_early_tile <ir_early_tile.rst>`_
     - tile
     - a707007
     - floorplan, static IR
     -
     -
     -
     -
     -
     -
   * - `tile_place_1 <tile_place_1.rst>`_
     - tile
     - e2e5445
     - detailed placement
     - +5.2
     - 0
     - -5.2
     - not routed
     - not routed
     - 5,219 with taps
   * - `cluster_mutants_1 <cluster_mutants_1.rst>`_
     - cluster
     - 144dd8a
     - mutants, 23 of 30 caught
     -
     -
     -
     -
     -
     -
   * - `tile_route_1 <tile_route_1.rst>`_
     - tile
     - RTL between 0ce93a3 and ee572f0, STEER_SOURCES 8
     - detailed route, stopped after its first pass
     - -4.8
     - -12.7
     - +4.7
     - 0
     - 82,042 after the first pass
     - 5,774 with taps
   * - `cluster_mutants_2 <cluster_mutants_2.rst>`_
     - cluster
     - 5d97676
     - mutants, 29 of 30 and 16 of 20 caught
     -
     -
     -
     -
     -
     -
   * - `tile_mutants_1 <tile_mutants_1.rst>`_
     - tile
     - ee572f0
     - mutants, 23 of 30 and 12 of 20 caught
     -
     -
     -
     -
     -
     -
   * - `sizing <sizing.rst>`_
     - tile
     - 5d97676
     - detailed placement at STEER_SOURCES 8 and 4
     - +0.7 and +2.7
     - 0
     - -5.2
     - not routed
     - not routed
     - 5,245 and 4,995 with taps
   * - `tile_place_2 <tile_place_2.rst>`_
     - tile
     - f317ab8
     - detailed placement, STEER_SOURCES 4, from a fresh checkout
     - +2.7
     - 0
     - -5.2
     - not routed
     - not routed
     - 4,995 with taps
   * - `tile_mutants_2 <tile_mutants_2.rst>`_
     - tile
     - 19a45a0
     - mutants, 28 of 30 and 15 of 20 caught
     -
     -
     -
     -
     -
     -
   * - `tile_route_2 <tile_route_2.rst>`_
     - tile
     - a7d92d7
     - detailed route stopped in its second pass; band regions merged, tree made SLVT, global route again (a9f34a1)
     - -22.3, then +2.0
     - -157.0, then 0
     - +4.5, then +5.0
     - 0
     - 34,852 after the first pass
     - 5,707, then 5,470 with taps
   * - `tile_final_1 <tile_final_1.rst>`_
     - tile
     - a9f34a1
     - routed, GDS and views; sign-off by check groups
     - -8.7 (extracted)
     - -10.6
     - -0.7
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,470 with taps
   * - `cluster_route_1 <cluster_route_1.rst>`_
     - cluster
     - c56016a
     - detailed route stopped after its first pass
     - -155.0 (global route)
     -
     - +4.0 (global route)
     - 0
     - 26,975 after the first pass
     -
   * - `tile_signoff_1 <tile_signoff_1.rst>`_
     - tile
     - 535e1f5 (files of tile_final_1)
     - whole sign-off run, open on slack, electrical and ir
     - -8.7 (extracted)
     - -10.6
     - -0.7
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,470 with taps
   * - `cluster_final_1 <cluster_final_1.rst>`_
     - cluster
     - 83709b9
     - routed in two passes, GDS, sign-off, flat timing, shift IR and scan shift
     - -39.7 (global route); -330.1 (sign-off, idle scan inputs)
     -
     - -12.5 (sign-off)
     - 0
     - 1,419 after the second pass
     -
   * - `tile_mutants_3 <tile_mutants_3.rst>`_
     - tile
     - 7e4b9d1
     - mutants, 30 of 30 and 17 of 20 caught
     -
     -
     -
     -
     -
     -
   * - `tile_mutants_4 <tile_mutants_4.rst>`_
     - tile
     - d16250e
     - bench and mutants, 30 of 30 and 20 of 20 caught (mutants 90, 97 and 107 caught)
     -
     -
     -
     -
     -
     -
   * - `tile_eco_1 <tile_eco_1.rst>`_
     - tile
     - 31ba1cb
     - repair on extracted parasitics, full detailed route from the guides
     - -0.3 (extracted, flow constraints)
     -
     - +3.5
     - 0
     - 0
     - 5,456 (cells), 5,490 with taps
   * - `tile_signoff_2 <tile_signoff_2.rst>`_
     - tile
     - 796cc70 (files of tile_eco_1)
     - whole sign-off run; fails only on pending misses and rows the repair made stale
     - met in func; -1.2 in capture
     - -1.2 (capture)
     - +2.7
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,456 (cells)
   * - `cluster_eco_1 <cluster_eco_1.rst>`_
     - cluster
     - 31ba1cb
     - repair on extracted parasitics, route stopped in its second pass
     - -8.6 (extracted, before repair)
     -
     - -7.7 (before repair)
     - 0
     - 12,131 after the first pass
     -
   * - `cluster_signoff_1 <cluster_signoff_1.rst>`_
     - cluster
     - 796cc70 (files of cluster_final_1)
     - whole sign-off run, stopped before its drc, mutants and timing audits ended
     - -3.7 (sign-off, func); -11.0 (capture)
     -
     - -12.5 (sign-off)
     - 0
     - 1,419 (route of cluster_final_1)
     -
   * - `tile_eco_2 <tile_eco_2.rst>`_
     - tile
     - 719af4a
     - scan enable tree and setup by threshold swaps in place; an incremental route of the slew repair stopped at 541,873 violations
     - +9.0 (extracted, flow constraints)
     -
     - +3.5
     - 0
     - 0
     - 5,456 (cells), 5,490 with taps
   * - `tile_signoff_3 <tile_signoff_3.rst>`_
     - tile
     - 719af4a (files of tile_eco_2)
     - whole sign-off run, SIGNOFF OPEN; only the pending slew miss fails
     - +9.0 (func), +66.9 (capture)
     - 0
     - +2.7
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,456 (cells)
   * - `cluster_eco_2 <cluster_eco_2.rst>`_
     - cluster
     - 5f0e935 (sign-off in parts, cluster_signoff_2), fa11341 (flat timing)
     - repair, route from the guides to the end, swaps, GDS; sign-off without drc
     - +13.7 (flow constraints); met in every mode (sign-off)
     -
     - -12.0 (sign-off, shift and capture)
     - 0
     - 0 (routing and LVS pass; drc not ended)
     -
   * - `cluster_balance_1 <cluster_balance_1.rst>`_
     - cluster
     - bf50c08 and the next commit
     - clock tree and balance, four trials on placement parasitics
     -
     -
     -
     -
     -
     -
   * - `tile_eco_3 <tile_eco_3.rst>`_
     - tile
     - bf50c08
     - rebuilt from synthesis; first route capped, repair at a 20% slew margin, route from the guides, swaps, GDS and views
     - +7.1 (extracted, flow constraints)
     -
     - +2.6
     - 0
     - 0
     - 5,459 (cells), 5,493 with taps
   * - `tile_signoff_4 <tile_signoff_4.rst>`_
     - tile
     - bf4b14e (files of tile_eco_3)
     - whole sign-off run, SIGNOFF PASS
     - +7.1 (func), +80.5 (capture)
     - 0
     - +3.1
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,459 (cells)
   * - `cluster_route_2 <cluster_route_2.rst>`_
     - cluster
     - 98ab2df, 42ea206 (swap stage)
     - global route with a 20% slew margin, one detailed route to the end, swaps, GDS
     - +113.3 (extracted, func constraints)
     -
     - -20.4 (func), +0.2 (shift and capture)
     - 0
     - 0
     - 3,771 (top's own cells)
   * - `cluster_signoff_3 <cluster_signoff_3.rst>`_
     - cluster
     - 42ea206 (files of cluster_route_2)
     - whole sign-off run, SIGNOFF OPEN (slack, electrical)
     - +113.3 (func), +236.8 (capture)
     - 0
     - -20.4 (func), +1.5 (shift and capture)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 3,771 (top's own cells)
   * - `cluster_mutants_3 <cluster_mutants_3.rst>`_
     - cluster
     - 2bbe4ed
     - bench and mutants, 29 of 30 and 17 of 20 caught (mutant 28 caught)
     -
     -
     -
     -
     -
     -
   * - `cluster_mutants_4 <cluster_mutants_4.rst>`_
     - cluster
     - 61b2b34
     - bench and mutants, 29 of 30 and 19 of 20 caught (mutants 90 and 106 caught)
     -
     -
     -
     -
     -
     -
   * - `cluster_grt_3 <cluster_grt_3.rst>`_
     - cluster
     - 2bbe4ed, 4186993 (wire cut)
     - rebuilt from placement with the transition and fanout limits, to global route (26,703 cells placed by the top); a second global route with wires cut at 100 um (27,401)
     - +82.8 (stage), +112.2 (fresh global route, cut)
     -
     - +1.0 (stage), +4.4 (fresh global route, cut)
     - 0
     -
     -
   * - `cluster_route_3 <cluster_route_3.rst>`_
     - cluster
     - 0f284f5 (tree of cluster_route_2)
     - repair with the trunk derate, global route, one detailed route to the end, swaps, GDS
     - +128.4 (extracted, func constraints)
     -
     - -0.8 (func), +0.8 (shift and capture)
     - 0
     - 0
     - 3,843 (top's own cells)
   * - `cluster_signoff_4 <cluster_signoff_4.rst>`_
     - cluster
     - d637c54 (files of cluster_route_3)
     - whole sign-off run, SIGNOFF OPEN (slack, electrical)
     - +128.4 (func), +138.9 (capture)
     - 0
     - -1.3 (func, FF), +3.2 (shift and capture)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 3,843 (top's own cells)
   * - `cluster_grt_4 <cluster_grt_4.rst>`_
     - cluster
     - 2064b87 (leaf buffers, views)
     - rebuilt from placement with a buffer at each trunk leaf and views for its slew, to global route with hold margins of 5 and 8 ps
     - +72.3 (A), +69.9 (B), fresh global route
     -
     - +4.3 (A), +3.8 (B) in func; +1.3 (A), +6.7 (B) in shift and capture
     - 0
     -
     -
   * - `tile_eco_4 <tile_eco_4.rst>`_
     - tile
     - 3d0378c
     - rebuilt from synthesis on a new machine; first route capped, repair, route from the guides, swaps, GDS and views
     - +10.2 (extracted, flow constraints)
     -
     - -1.0 (flow constraints), +4.4 (sign-off)
     - 0
     - 0
     - 5,464 (cells), 5,498 with taps
   * - `tile_signoff_5 <tile_signoff_5.rst>`_
     - tile
     - 3d0378c (files of tile_eco_4)
     - whole sign-off run, SIGNOFF PASS
     - +10.2 (func), +100.9 (capture)
     - 0
     - +4.4
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,464 (cells)
   * - `tile_signoff_6 <tile_signoff_6.rst>`_
     - tile
     - f5ee71e (rebuilt from synthesis)
     - clean rebuild to GDS and views, then whole sign-off run, SIGNOFF PASS
     - +7.1 (func), +80.5 (capture)
     - 0
     - +3.1
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,459 (cells)
   * - `cluster_grt_5 <cluster_grt_5.rst>`_
     - cluster
     - 3d0378c
     - clean build through make to global route, on the views of tile_eco_4
     - +112.5, fresh global route
     - 0
     - +7.2 in func; +3.8 in shift and capture
     - 0
     -
     -
   * - `cluster_grt_6 <cluster_grt_6.rst>`_
     - cluster
     - 9d9ce52
     - clean build to global route on the views of tile_signoff_6; hold margin 8 ps against 12 ps at global route, tile check derate tried
     - +49.9, fresh global route
     - 0
     - +9.7 (FF, func), +9.1 (shift and capture)
     - 0
     -
     - 27,610 (cells of the top)
   * - `cluster_route_4 <cluster_route_4.rst>`_
     - cluster
     - 5d782ef
     - detailed route of cluster_grt_6 (B) to the end, swaps, finish, GDS; own checks
     - +94.4 (sign-off, func), +281.8 (capture)
     - 0
     - +1.9 (FF, func), +1.8 (shift and capture)
     - 0
     - 0 (router)
     - 27,610 (cells of the top)
   * - `cluster_signoff_5 <cluster_signoff_5.rst>`_
     - cluster
     - 5d782ef (files of cluster_route_4)
     - whole sign-off run, SIGNOFF PASS
     - +94.4 (func), +281.8 (capture)
     - 0
     - +1.9 (func), +1.8 (shift and capture)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 27,610 (cells of the top)
   * - `tile_signoff_7 <tile_signoff_7.rst>`_
     - tile
     - 5ababac
     - rebuilt from floorplan with inputs held for data 40 ps early, then whole sign-off run, SIGNOFF FAIL (stale GDS, setup, slew)
     - -0.9 (func)
     - -0.9
     - +3.9
     - 0
     - 0 (router); drc and lvs on the old GDS
     - 5,585 (cells)
   * - `tile_signoff_8 <tile_signoff_8.rst>`_
     - tile
     - 6a6a1d8 (swap stage for sign-off's margins)
     - swaps, finish, GDS and views again, whole sign-off run, SIGNOFF PASS
     - +5.2 (func), +61.2 (capture)
     - 0
     - +3.9
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,585 (cells)
   * - `tile_signoff_9 <tile_signoff_9.rst>`_
     - tile
     - 6a078ab (clock flavour balance)
     - swaps with the tree's flavour balance, finish, GDS and views, whole sign-off run, SIGNOFF PASS; own skew 56.8 ps
     - +9.5 (func), +79.2 (capture)
     - 0
     - +2.8
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,585 (cells)
   * - `cluster_grt_7 <cluster_grt_7.rst>`_
     - cluster
     - 68a8594
     - placement to global route on the tile of tile_signoff_7, top clock offset -18 ps (A) against 16 ps (B), fresh global route after the repair
     - +52.1 (A), +9.1 (B), estimate
     - 0
     - +9.3 (A), +10.1 (B), FF, estimate
     - 0
     -
     - 25,964 (A), 26,359 (B) cells of the top
   * - `cluster_route_5 <cluster_route_5.rst>`_
     - cluster
     - 68a8594 (tile of 6a6a1d8)
     - detailed route of cluster_grt_7 (A) to the end, swaps, finish, GDS; own checks, flat skew 114.8 ps
     - +57.8 (sign-off, func), +282.6 (capture)
     - 0
     - +9.7 (FF); flat +3.9
     - 0
     - 0 (router)
     - 25,964 (cells of the top)
   * - `cluster_signoff_6 <cluster_signoff_6.rst>`_
     - cluster
     - 68a8594 (files of cluster_route_5)
     - whole sign-off run, SIGNOFF PASS
     - +57.8 (func), +282.6 (capture)
     - 0
     - +9.7 (every mode)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 25,964 (cells of the top)
   * - `cluster_route_6 <cluster_route_6.rst>`_
     - cluster
     - 6a078ab (tile of tile_signoff_9)
     - make from the balance stage to GDS on the new tile, clock flavour balance, own checks, flat skew 86.3 ps
     - +52.8 (flow, func)
     - 0
     - +6.3 (flow, FF); flat +2.9
     - 0
     - 0 (router)
     - 26,036 (cells of the top)
   * - `cluster_signoff_7 <cluster_signoff_7.rst>`_
     - cluster
     - 6a078ab (files of cluster_route_6)
     - whole sign-off run, SIGNOFF PASS
     - +54.4 (func), +296.2 (capture)
     - 0
     - +6.6 (every mode)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 26,036 (cells of the top)
   * - `cluster_mutants_5 <cluster_mutants_5.rst>`_
     - cluster
     - 8389a37
     - own crossing check, 7 runs pass, survivors 108 and 8 caught
     -
     -
     -
     -
     -
     -
   * - `make_signoff_1 <make_signoff_1.rst>`_
     - tile and cluster
     - 0531f7e
     - make signoff from an empty build folder, every step passed in 4 h 50 min
     - tile +9.5, cluster +55.0 (func)
     - 0
     - tile +2.8, cluster +6.9; flat +2.9
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,585 (tile cells), 26,035 (cells of the top)
   * - `tile_signoff_10 <make_signoff_1.rst>`_
     - tile
     - 0531f7e (make_signoff_1)
     - whole sign-off run, SIGNOFF PASS; build identical to tile_signoff_9
     - +9.5 (func), +79.2 (capture)
     - 0
     - +2.8
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,585 (cells)
   * - `cluster_route_7 <make_signoff_1.rst>`_
     - cluster
     - 0531f7e (make_signoff_1)
     - every stage from synthesis to GDS, own checks, flat skew 84.6 ps
     - +56.0 (flow, func)
     - 0
     - +6.9 (flow, FF); flat +2.9
     - 0
     - 0 (router)
     - 26,035 (cells of the top)
   * - `cluster_signoff_8 <make_signoff_1.rst>`_
     - cluster
     - 0531f7e (files of cluster_route_7)
     - whole sign-off run, SIGNOFF PASS
     - +55.0 (func), +292.5 (capture)
     - 0
     - +6.9 (every mode)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 26,035 (cells of the top)
   * - `tile_release_1 <release_1.rst>`_
     - tile
     - a6011b2 (files of tile_signoff_10)
     - release run, SIGNOFF FAIL on gatesim of the final netlist (6 of 12 runs)
     - +9.5 (func)
     - 0
     - +2.8
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,585 (cells)
   * - `cluster_release_1 <release_1.rst>`_
     - cluster
     - a6011b2 (files of cluster_route_7)
     - release run, SIGNOFF FAIL on levels only, from tile_release_1
     - +55.0 (func)
     - 0
     - +6.9 (every mode)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 26,035 (cells of the top)
   * - `lane_sets_1 <lane_sets_1.rst>`_
     - tile
     - ce06847, 915a56c
     - bench on the RTL before and after the lane set mend (5 runs fail, then 12 of 12 pass); mutants in CI 30 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
   * - `make_signoff_2 <make_signoff_2.rst>`_
     - tile and cluster
     - ce06847
     - make signoff from an empty build folder; the tile's first sign-off failed on its pending row and record, passed again with --record; both levels SIGNOFF PASS and every own check passed
     - tile +6.4, cluster +51.6 (func)
     - 0
     - tile +0.9, cluster +6.1; flat +0.9
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,556 (tile cells), 25,944 (cells of the top)
   * - `tile_signoff_11 <make_signoff_2.rst>`_
     - tile
     - ce06847 (make_signoff_2, clone at 78e5f62)
     - whole sign-off run with --record, SIGNOFF PASS
     - +6.4 (func), +70.0 (capture)
     - 0
     - +0.9
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,556 (cells)
   * - `cluster_route_8 <make_signoff_2.rst>`_
     - cluster
     - ce06847 (make_signoff_2)
     - every stage from synthesis to GDS, own checks, flat skew 93.5 ps
     - +50.2 (flow, func)
     - 0
     - +5.8 (flow, FF); flat +0.9
     - 0
     - 0 (router)
     - 25,944 (cells of the top)
   * - `cluster_signoff_9 <make_signoff_2.rst>`_
     - cluster
     - 78e5f62 (files of cluster_route_8)
     - whole sign-off run, SIGNOFF PASS
     - +51.6 (func), +267.9 (capture)
     - 0
     - +6.1 (every mode)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 25,944 (cells of the top)
   * - `tile_release_2 <release_2.rst>`_
     - tile
     - 92de31d (files of tile_signoff_11)
     - release run, SIGNOFF PASS; gate-level simulation of the final netlist 24 of 24
     - +6.4 (func), +70.0 (capture)
     - 0
     - +0.9
     - 0
     - 0 (routing, DRC and LVS pass)
     - 5,556 (cells)
   * - `cluster_release_2 <release_2.rst>`_
     - cluster
     - 92de31d (files of cluster_route_8)
     - release run, SIGNOFF PASS, levels from tile_signoff_11
     - +51.6 (func), +267.9 (capture)
     - 0
     - +6.1 (every mode)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 25,944 (cells of the top)
