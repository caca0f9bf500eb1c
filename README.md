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

![routed tile](runs/tile_signoff_11.png)

The routed tile (run `tile_signoff_11`): lane columns in the south, the
crossbar (orange) at both ends of the band above them, the LTSSM bank and
consensus arbiter (purple) at its centre, the tile's own registers along the
north edge.

The design of record is commit ce06847, in which a lane joins or leaves
its link's set only where an ordered set or block starts. One `make signoff`
from an empty build folder built it (run `make_signoff_2`) and gave SIGNOFF
PASS at both levels (`tile_signoff_11`, `cluster_signoff_9`) and a pass in
every own check: flat timing in every mode at both corners, measures, scan
shift on every chain and phase at both levels, four-state simulation and
shift IR. The tile's first sign-off in that run failed on two records to be
renewed (a pending row that no longer failed, and the count of endpoints
under the timing exceptions), and was run again with `--record` on the same files before
the cluster's sign-off began. `signoff/pending` is empty. The release bars
(`--release`) pass at both levels on the same files (`release_2`), and the
hand-off views were written from them and read back by `make handoff-check`.
This is release 1.1 (tag `v1.1`). Release 1.0 (tag `v1.0`) is the earlier
design and is not signed off: the bench raced the final netlist's clock cells
in gate-level simulation (`release_1`). `STEER_SOURCES` is 4 (run `sizing`).

## Targets and results

Figures come from the build of `make signoff` at commit ce06847 from an
empty build folder (run `make_signoff_2`): the tile's sign-off
`tile_signoff_11`, the cluster's build `cluster_route_8` and its sign-off
`cluster_signoff_9`. `doc/results.rst` gives every mode and level in
tables.

| target | specification | measured | run |
|---|---|---|---|
| receive throughput, `lane_words_per_kcycle` | at least 984 | 984, tile and cluster | tile_signoff_11, cluster_signoff_9 |
| transmit acceptance, `ll_tx_words_per_kcycle` | at least 981 | 981 tile, 982 cluster | tile_signoff_11, cluster_signoff_9 |
| receive latency, `rx_latency_cycles` | at most 6 | 5 | tile_signoff_11, cluster_signoff_9 |
| tile setup at SS, extracted | met in every mode | func +6.4 ps, capture +70.0 ps, shift +1,335.5 ps | tile_signoff_11 |
| tile hold at FF | met in every mode | +0.9 ps in every mode | tile_signoff_11 |
| tile slew | at most 320 ps | met, worst 272 ps | tile_signoff_11 |
| PCLK insertion in the tile | at most 350 ps (290 planned) | 308.7 ps alone, with the buffer on the `pclk` port; 274.2 to 274.5 ps in the cluster | tile_signoff_11, cluster_route_8 |
| PCLK skew in the tile, with derates | at most 80 ps (60 planned) | 62.1 ps alone, 56.6 to 56.7 ps in the cluster | tile_signoff_11, cluster_route_8 |
| tile utilization | 57% | 56.29% in the 144.18 x 72.09 um outline (limits' die area 10,394 um2) | tile_signoff_11 |
| SLVT share | at most 32% | tile 4.49%, whole cluster 4.62% | tile_signoff_11, cluster_route_8 |
| hold-buffer area | at most 8% | tile 5.00%, whole cluster 4.74% | tile_signoff_11, cluster_route_8 |
| placed instances, whole cluster | about 222,000 (estimate); corrected to about 300,000 at placement | 298,493 at placement (8 x 33,832 and 27,837 in the top); 355,272 after tree, repair and routing, without fillers | make_signoff_2 |
| tile size | about 26,000 instances (estimate); corrected to about 33,800 | 33,832 at placement, taps included; 40,493 routed | make_signoff_2 |
| cluster top's own cells | about 14,000 (estimate), locked limit 28,000 | 25,944 | cluster_route_8 |
| cluster setup at SS | met in every mode | func +51.6 ps, capture +267.9 ps, shift +965.4 ps (an output; +1,318.0 ps between registers) | cluster_signoff_9 |
| cluster hold at FF | met in every mode | +6.1 ps in every mode | cluster_signoff_9 |
| cluster slew | at most 320 ps | met, worst 278 ps | cluster_signoff_9 |
| flat timing across the hierarchy | met in every mode | setup func +10.2 ps, shift +962.9 ps, capture +221.3 ps; hold +0.9 ps at FF in every mode | cluster_route_8 |
| PCLK insertion from the cluster root, flat | at most 595 ps | 559.2 ps | cluster_route_8 |
| PCLK skew across the cluster, flat | at most 100 ps | 93.5 ps (tile 6 late against tile 0 early) | cluster_route_8 |
| static IR drop, functional, at 1.25 times the workload | at most 3% per rail | VDD 1.93%, VSS 2.14% (tile and cluster summed and scaled) | tile_signoff_11, cluster_signoff_9 |
| static IR drop in shift | at most 3% per rail | VDD 0.330%, VSS 0.378% (tile and cluster summed) | make_signoff_2 |
| scan shift, every chain on every phase | every chain passes | tile 16 chains of 371 to 374 flops; cluster 16 chains of 3,212 to 3,223 | make_signoff_2 |
| DRC, LVS and routing | clean | 0 detailed-route violations at both levels; DRC (tile 36 of 120 windows, cluster 244 of 1,220) and LVS pass | tile_signoff_11, cluster_signoff_9 |
| mutants caught | 26 of 30 and 14 of 20 | tile 30 and 20; cluster 29 and 19, its two survivors caught by the own crossing check | tile: CI at 4c3eb55 (lane_sets_1); cluster: cluster_mutants_5 |
| coverage, lines and branches | 90% | passes at both levels | tile_signoff_11, cluster_signoff_9 |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through placement with its checks in every mode, `signoff run --early` at both levels, the four-state reset simulations, the own crossing check, the early IR estimate and every bad-input case (14 min 4 s from a fresh clone at b4a51f5 with an empty HOME, with nothing else running) |
| `make tile-place` | the tile from RTL through detailed placement |
| `make tile-gds tile-views` and the stages in `flow/backend.mk` | clock tree, repair, routing, the repair stage on the routed tile and its threshold swaps in place (`TILE_ECO=0` leaves both out), finish, GDS, LEF and one Liberty view a corner |
| `make cluster-synth` and the stages in `flow/cluster.mk` | the cluster top with the tiles as macros, from floorplan to GDS: one detailed route to the end, then threshold swaps in place on its parasitics. `CLUSTER_ECO=1` adds the repair stage on the routed cluster, which routes every net again, and then caps the first route at two passes |
| `make tile-scan-shift`, `make cluster-scan-shift` | the scan shift simulation through every chain on its own phase (`flow/checks.mk`) |
| `make flat-timing`, `cluster-measure`, `tile-ir-shift`, `cluster-ir-shift` | flat timing across the hierarchy, the cluster's SLVT and hold-buffer shares and the static drop in shift (`flow/measure.mk`) |
| `make crossing-check`, `crossing-cases` | the crossing rules bound into the cluster's RTL bench, and the two mutants they must catch (`flow/crossing.mk`) |
| `make handoff`, `handoff-check`, `handoff-cases` | the hand-off folders `build/handoff/brezice_tile` and `build/handoff/brezice_cluster` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode) and the check that reads them back (`flow/handoff.mk`) |
| `make signoff` | both levels rebuilt to GDS, `signoff` on each and every own check, the tile's sign-off beside the cluster's build; each step prints the time it ended, and the target fails unless sign-off passes |

Open items would stand in `signoff/pending`, each with its figure and run.
It is empty since `tile_signoff_11` and `cluster_signoff_9`.

The RTL was last changed at commit ce06847, where each lane's transmit
command takes up or drops its link's command only at the start of an ordered
set or block (run `lane_sets_1`). The runs of the first full pass called for
no RTL change: the cluster's scan hops
and the tiles' constant width outputs are handled in the constraints, and the
top's phase groups balance the cluster-wide chains within 1%. Coverage runs
in CI at both levels. The routed tile's cell area gives the outline for the
limits: since its inputs hold for data 40 ps early, the layouts' 144.18 x
72.09 um die is the smallest 2:1 die that stays at or below 57% (56.58% in
`tile_signoff_10`, 56.29% now, the plan's tile outline section).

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
  limit with 6.5 ps to spare (93.5 ps in `cluster_route_8`, 84.6 ps in
  `cluster_route_7`), only after the flavour balance of both routed trees;
  it was 114.8 ps in `cluster_route_5`. Each tile keeps 56.6 ps of its own
  (51.3 ps before the lane set mend), and the derates on
  the trunk that two tiles do not share add about 20 ps, so a tile whose
  tree comes out a few picoseconds wider, or a trunk routed less evenly,
  eats most of that margin. The flavour balance can only slow the early
  side of a tree whose late side is already SLVT, and the flat insertion is
  559.2 ps of the 595 ps allowed.

- Hold at FF meets with +0.9 ps in the tile and in flat timing, on one path
  inside the tile's crossbar (`g_t1[7].t1_data[1]` to a scan input of
  `g_index[7].t2_word[0]`), and the tile's functional IR drop is 0.357% and
  0.364% of its 0.4% share (`tile_signoff_11`). Both had more room before
  the mend (+2.8 ps, 0.311% and 0.320%).

- The tiles' timing views give their input pins no transition limit, so
  the cluster's constraints set the kit's 320 ps on the design; before that,
  long top wires into the tiles went unrepaired and unchecked by sign-off
  (up to 3.5 ns at tile 0's scan inputs). With the limit, a fanout cap of
  32 and wires cut at 100 um, the routed cluster has no pin over
  (`cluster_route_5`, `cluster_route_6`).

- The cluster's top has 25,944 cells of its own against the
  requirements' estimate of 14,000 (locked limit 28,000), since the tiles
  take the hold at their inputs and the top repairs slew with a margin.

- The tiles hold their inputs for data 40 ps before their mean clock, so
  that flat timing across the hierarchy meets hold where the views, which
  carry no derates, and the trunk's branches differ from the tile alone.
  This cost the tile about 2,200 cells, 1.3 points of utilization and 2.2
  points of hold-buffer area when it was measured (`tile_signoff_10`).

- The tile's swap stage for sign-off's margins reads its paths from the
  timing report, because the resizer's own swap and the path objects of
  setup paths crashed (signal 11) on the tile's routed database.

- Flat timing was not judged on the global route's estimate of this build,
  only on the routed files.

- `make signoff` sends the cluster's own checks through `tee /dev/stderr`,
  which truncates a log file that stderr is redirected to, so the log of
  `make_signoff_2` lost its lines up to the cluster's own checks; the
  stage logs under `build/` and the step times kept them.

- The flow repeats exactly only in part. From an empty build folder
  (`make_signoff_1`) the tile came out identical to `tile_signoff_9`, but
  the cluster's repair on its tree mirrored 12,602 instances in detailed
  placement against 12,603 before, from identical inputs, and its global
  and detailed routes differ from `cluster_route_6` from there on. Its
  figures moved by at most a few picoseconds (flat skew 86.3 to 84.6 ps).
  On another machine kind, the tile of `tile_eco_4` differed from global
  route on. A block rebuilt elsewhere needs its whole sign-off again.

- The cluster's flow scripts repeat parts of the tile's stage scripts, and
  its swap stage repeats the repair procedures' swap stage.

- The scan shift simulation runs with two states. An unknown value takes a
  random value in each of two runs and is found only where the two runs
  draw different values; the bad-input case `scan_unknown_input` relies on
  seeds 1 and 2 doing so.

- The crossing rules are an own check on the RTL with zero delays, not a
  sign-off check, because the sign-off bench may not reach inside the
  design. Its bad input for mutant 108 inverts the acknowledge in every
  slice, and mutant 8 is caught in one run only (`reset_hclk`), where the
  prescaler's acknowledge toggle happens to be 1 as the reset starts
  (`cluster_mutants_5`).

- The hand-off SDCs turn the port delays that the constraints give against
  a register's clock pin into numbers, exact for setup at SS and hold at FF
  only. The cluster's Liberty views assume clock edges of 12, 9 and 8 ps at
  the ports and carry no supply pins.

- A link finishes the set in flight when it enters Detect.Quiet, and its
  lanes now do as well, so after a Hot Reset that ends early in a Gen2 TS
  they send words for up to 28 cycles of Detect.Quiet and return to Gen1
  eight cycles after the last one. The bench's check that lanes are at Gen1
  within 16 cycles of Detect.Quiet would fail there. No run reaches that
  case.

## Documents

- `doc/plan.rst`: the specification, with clocking, resets, test modes,
  floorplan and the derived budgets
- `doc/interface.rst`: ports, registers and link training
- `doc/results.rst`: results by mode and level from the build of record
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
