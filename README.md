# Brezice-LTSSM

Brezice-LTSSM is the link-training cluster of a 64-lane PCIe Gen5 switch in
ASAP7 at a 1.0 GHz PCLK. Each 8-lane group is one hardened tile,
`brezice_tile`, which trains up to four links (x8, 2 x4 or 4 x2) from Detect
to L0 at Gen5, with reversal, width changes, speed change with equalization,
Hot Reset and Disabled, and carries 32-bit words between the PIPE and the
link layer in both directions. The cluster top, `brezice_cluster`, places
eight tiles in a row along the PHY edge and adds the AHB-Lite register file
for all 32 links, the shared timeout prescaler, the reset synchronizers and
the interrupt. Modes are functional, scan shift and scan capture.

![routed tile](runs/tile_signoff_9.png)

The routed tile (build of run `tile_signoff_9`): lane columns in the south, the crossbar
(orange) at both ends of the band above them, the LTSSM bank and consensus
arbiter (purple) at its centre, the tile's own registers along the north edge.

Both levels pass the `signoff` command on the present build: the tile's
whole run (`tile_signoff_9`, its tree balanced by flavour on the route) and
the cluster's (`cluster_signoff_7`, on the files of `cluster_route_6`, built
by make on that tile) end SIGNOFF PASS. The own checks of measurement, scan
shift and static drop in shift pass at both levels, and the project's flat
timing across the hierarchy meets setup, hold and `pclk` skew (86.3 ps
against 100 ps) in every mode. `signoff/pending` is empty. A `make signoff`
from an empty build folder has not been run at this commit.
`STEER_SOURCES` is 4 (run `sizing`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| receive throughput, `lane_words_per_kcycle` | at least 984 | 984, tile and cluster | bench workload runs, f317ab8 |
| transmit acceptance, `ll_tx_words_per_kcycle` | at least 981 | 981 tile, 982 cluster | bench workload runs, f317ab8 |
| receive latency, `rx_latency_cycles` | at most 6 | 5 | bench workload runs, f317ab8 |
| tile setup, slow corner, extracted | met in every mode | met: func +9.5 ps, capture +79.2 ps, shift +1,360.2 ps | tile_signoff_9, 6a078ab |
| tile hold, fast and slow corners | met in every mode | met, +2.8 ps worst, with inputs held for data 40 ps before the mean clock | tile_signoff_9, 6a078ab |
| tile slew | at most 320 ps | met, worst 305.7 ps (8 pins up to 373.5 ps in tile_signoff_7, before the swap stage's slew swaps) | tile_signoff_9, 6a078ab |
| PCLK insertion delay in the tile | at most 350 ps (290 planned) | 309.9 ps, with the buffer on the `pclk` port | tile_signoff_9, 6a078ab |
| PCLK skew in the tile, with derates | at most 80 ps (60 planned) | 56.8 ps after the flavour balance of the routed tree (72.3 ps before) | tile_signoff_9, 6a078ab |
| tile utilization | 57% | 56.58% routed in the 144.18 x 72.09 um outline (57.02% in 143.64 x 71.82 um) | tile_signoff_9, 6a078ab |
| SLVT share | at most 32% | 4.46% routed | tile_signoff_9, 6a078ab |
| hold-buffer area | at most 8% | 5.27% routed | tile_signoff_9, 6a078ab |
| tile DRC and routing | clean | 0 detailed-route violations, DRC and LVS pass (DRC on 36 of 120 windows) | tile_signoff_9, 6a078ab |
| tile scan shift, 16 chains on four phases | every chain passes | passes, 370 to 373 flops a chain | tile_signoff_9, 6a078ab |
| tile size | about 26,000 instances (estimate) | 33,754 placed instances, 37,089 cells after the tree, repair and routing; corrected in the plan | tile_final_1, a9f34a1 |
| static IR drop of the tile, early | 0.4% share | 0.16% at 1.6 W/mm2, uniform map | tile_place_2, f317ab8 |
| static IR drop of the tile, functional | 0.4% share | VSS 0.320%, VDD 0.311% | tile_signoff_9, 6a078ab |
| mutants caught, cluster bench | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | cluster_mutants_4, 61b2b34 |
| mutants caught, tile bench | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | tile_mutants_3, 7e4b9d1 |
| coverage, lines and branches | 90% | passes at both levels | CI, 3e1304d |
| cluster routing and DRC | clean | 0 detailed-route violations; sign-off routing, DRC (244 of 1,220 windows) and LVS pass | cluster_signoff_7, 6a078ab |
| PCLK insertion from the cluster root, flat | at most 595 ps | 569.8 ps; tiles 275.6 to 275.8 ps each from their pin | cluster_route_6, 6a078ab |
| PCLK skew across the cluster, flat, common path pessimism removed | at most 100 ps | 86.3 ps (tile 4 late against tile 1 early); tiles 51.3 ps each; 114.8 ps in cluster_route_5 | cluster_route_6, 6a078ab |
| flat timing, slow setup and fast hold | met in every mode | met: setup func +9.5 ps, shift +962.5 ps, capture +263.9 ps; hold +2.9 ps in every mode (-6.6 ps and -18.2 ps in cluster_route_4) | cluster_route_6, 6a078ab |
| cluster setup and hold (sign-off) | met in every mode | met in every mode: setup func +54.4 ps, capture +296.2 ps, shift +1,330.5 ps; hold +6.6 ps at FF | cluster_signoff_7, 6a078ab |
| cluster slew (sign-off) | at most 320 ps | met, worst 283.0 ps (4 pins at 373.7 ps in cluster_signoff_4, before the 100 um wire cut) | cluster_signoff_7, 6a078ab |
| cluster SLVT share and hold buffers | at most 32% and 8% | 4.60% and 5.00% for the whole cluster (top alone 6.33% and 1.92%) | cluster_route_6, 6a078ab |
| cluster top's own cells | about 14,000 (estimate), locked limit 28,000 | 26,036 | cluster_route_6, 6a078ab |
| static IR drop, functional, cluster | 2.0% share | VDD 1.19%, VSS 1.36% | cluster_signoff_7, 6a078ab |
| static IR drop in shift, tile and cluster | 0.4% and 2.0% shares | tile VDD 0.052%, VSS 0.055% (tile_signoff_9, 6a078ab); cluster VDD 0.276%, VSS 0.319% (cluster_route_6, 6a078ab) | tile_signoff_9, cluster_route_6 |
| cluster scan shift, 16 chains | every chain passes | passes, 3,204 to 3,215 bits a chain, within 0.21% of their mean | cluster_route_6, 6a078ab |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through placement with its checks in every mode, `signoff run --early` at both levels, the four-state reset simulations, the early IR estimate and every bad-input case (33 min 26 s from a fresh clone at fa8fc22 with nothing else running, 21 min 27 s at 28197f7) |
| `make tile-place` | the tile from RTL through detailed placement |
| `make tile-gds tile-views` and the stages in `flow/backend.mk` | clock tree, repair, routing, the repair stage on the routed tile and its threshold swaps in place (`TILE_ECO=0` leaves both out), finish, GDS, LEF and one Liberty view a corner |
| `make cluster-synth` and the stages in `flow/cluster.mk` | the cluster top with the tiles as macros, from floorplan to GDS: one detailed route to the end, then threshold swaps in place on its parasitics. `CLUSTER_ECO=1` adds the repair stage on the routed cluster, which routes every net again, and then caps the first route at two passes |
| `make tile-scan-shift`, `make cluster-scan-shift` | the scan shift simulation through every chain on its own phase (`flow/checks.mk`) |
| `make flat-timing`, `cluster-measure`, `tile-ir-shift`, `cluster-ir-shift` | flat timing across the hierarchy, the cluster's SLVT and hold-buffer shares and the static drop in shift (`flow/measure.mk`) |
| `make signoff` | both levels rebuilt to GDS, `signoff` on each and every own check; fails unless sign-off passes |

Open items stand in `signoff/pending`, each with its figure and run. Since
`tile_signoff_9`, `cluster_signoff_7` and the flat timing of
`cluster_route_6` none is left.

The RTL is frozen at commit a7d92d7, the last change to `rtl/`. The runs of
the first full pass called for no further RTL change: the cluster's scan hops
and the tiles' constant width outputs are handled in the constraints, and the
top's phase groups balance the cluster-wide chains within 1%. Coverage runs
in CI at both levels. The routed tile's cell area gives the outline for the
limits: since its inputs hold for data 40 ps early, the layouts' 144.18 x
72.09 um die is the smallest 2:1 die that stays at or below 57% (56.58%,
the plan's tile outline section).

## Weaknesses

- A repair on a routed database costs a full detailed route. A route that
  keeps the untouched nets' wires blows up on this router version even for
  a small change: 541,873 violations after 30% of the first pass with only
  20 nets touched on the tile (run `tile_eco_2`), 506,991 and 245,280 with
  larger changes (runs `tile_eco_1`, `cluster_eco_1`). The tile's repair
  stage therefore routes every net again from the guides. The cluster routes
  once and repairs only in place (`cluster_route_3`), so misses that need a
  new cell, such as its hold and slew misses, wait for the next route. An
  incremental route of 24 hold buffers on the cluster kept its count low
  (476 violations at 60% of the first pass) but walked the whole die at the
  speed of a full route, and was stopped.
- The wire estimates do not see the clock trunks' double spacing, and put
  the trunk's arrival at tile 7's `pclk` pin 23 to 42 ps later at FF than
  the extracted route (`cluster_route_2`). The hold repair now derates the
  early arrival through the tile trunks to 0.76 to cover it, a figure
  taken from that one route. The tile-to-slice paths meet with 19.0 to
  55.0 ps in `cluster_route_3`, more than they need on the central tiles.
  The estimate itself is not corrected, and the clock balance of the top's
  registers against the tiles still rests on it.
- Skew across the cluster, with common path pessimism removed, meets its
  limit with 13.7 ps to spare (86.3 ps in `cluster_route_6`), only after
  the flavour balance of both routed trees; it was 114.8 ps in
  `cluster_route_5`. Each tile keeps 51.3 ps of its own, and the derates on
  the trunk that two tiles do not share add about 20 ps, so a tile whose
  tree comes out a few picoseconds wider, or a trunk routed less evenly,
  eats most of that margin. The flavour balance can only slow the early
  side of a tree whose late side is already SLVT, and it raised the flat
  insertion by 13 ps to 569.8 ps (limit 595 ps).
- The tiles' timing views give their input pins no transition limit, so
  the cluster's constraints set the kit's 320 ps on the design; before that,
  long top wires into the tiles went unrepaired and unchecked by sign-off
  (up to 3.5 ns at tile 0's scan inputs). With the limit, a fanout cap of
  32 and wires cut at 100 um, the routed cluster has no pin over
  (`cluster_route_5`, `cluster_route_6`).
- The cluster's top has 26,036 cells of its own against the requirements'
  estimate of 14,000 (locked limit 28,000), about 1,600 fewer than in
  `cluster_route_4`, since the tiles now take the hold at their inputs.
- The tiles hold their inputs for data 40 ps before their mean clock, so
  that flat timing across the hierarchy meets hold where the views, which
  carry no derates, and the trunk's branches differ from the tile alone.
  This costs the tile about 2,200 cells, 1.3 points of utilization (56.58%)
  and 2.2 points of hold-buffer area (5.27%).
- The cluster of `cluster_route_6` was rebuilt by make from placement on
  the final tile views, but its floorplan and power grid come from an
  earlier build whose inputs had not changed, and the tile was swapped,
  finished and viewed in place from the routed tile of `tile_signoff_8`.
  A `make signoff` from an empty build folder has not been run on this
  commit.
- The tile's swap stage for sign-off's margins reads its paths from the
  timing report, because the resizer's own swap and the path objects of
  setup paths crashed (signal 11) on the tile's routed database.
- Flat timing was not judged on the global route's estimate of this build,
  only on the routed files.
- Three tile mutants survive (the arbiter's own reset of two groups and one
  lane's freshness flag); the interface does not state what a test of them
  would need (run `tile_mutants_3`). Two cluster mutants survive (8 of
  the first set and 108 of the control set, run `cluster_mutants_4`). Both
  act on a crossing's acknowledge in a way that no port shows in a
  simulation without delays.
- The scan shift simulation has not been seen to fail on an unknown value
  through its driver.
- The flow repeats exactly only on one machine kind. One machine gave the
  tile of `tile_eco_4`, slightly different from global route on; a rebuild
  from an empty build folder on this machine gave the figures of
  `tile_eco_3` again (run `tile_signoff_6`). A tile rebuilt elsewhere needs
  its whole sign-off again.
- The cluster's flow scripts repeat parts of the tile's stage scripts, and
  its swap stage repeats the repair procedures' swap stage.

## Documents

- `doc/plan.rst`: the specification, with clocking, resets, test modes,
  floorplan and the derived budgets
- `doc/interface.rst`: ports, registers and link training
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
