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

![routed tile](runs/tile_signoff_6.png)

The routed tile (build of run `tile_signoff_6`): lane columns in the south, the crossbar
(orange) at both ends of the band above them, the LTSSM bank and consensus
arbiter (purple) at its centre, the tile's own registers along the north edge.

The design is not signed off as a whole. Both levels pass the `signoff`
command: the tile's whole run (`tile_signoff_6`, rebuilt from synthesis at
f5ee71e) and the cluster's (`cluster_signoff_5`, on the files of
`cluster_route_4`, built at 5d782ef on that tile) end SIGNOFF PASS, and the
own checks of measurement, scan shift and static drop in shift pass at both
levels. The project's flat timing across the hierarchy fails on the same
files: `pclk` skew is 147.5 ps against 100 ps, and hold at FF misses by
6.6 ps in func (port inputs into the tiles' first registers, which the
tile views pass with +1.9 ps) and by 18.2 ps in shift and capture (one scan
input into the AHB slave), as listed in `signoff/pending`.
`STEER_SOURCES` is 4 (run `sizing`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| receive throughput, `lane_words_per_kcycle` | at least 984 | 984, tile and cluster | bench workload runs, f317ab8 |
| transmit acceptance, `ll_tx_words_per_kcycle` | at least 981 | 981 tile, 982 cluster | bench workload runs, f317ab8 |
| receive latency, `rx_latency_cycles` | at most 6 | 5 | bench workload runs, f317ab8 |
| tile setup, slow corner, extracted | met in every mode | met: func +7.1 ps, capture +80.5 ps, shift +1,379.8 ps | tile_signoff_6, f5ee71e |
| tile hold, fast and slow corners | met in every mode | met, +3.1 ps worst | tile_signoff_6, f5ee71e |
| tile slew | at most 320 ps | met (532 ps on 5 pins in tile_signoff_3, before the 20% repair margin) | tile_signoff_6, f5ee71e |
| PCLK insertion delay in the tile | at most 350 ps (290 planned) | 308.9 ps, with the buffer on the `pclk` port | tile_signoff_6, f5ee71e |
| PCLK skew in the tile, with derates | at most 80 ps (60 planned) | 70.7 ps | tile_signoff_6, f5ee71e |
| tile utilization | 57% | 55.31% routed (57.04% in the 142.02 x 71.01 um outline given at freeze, 56.6% in 142.56 x 71.28 um) | tile_signoff_6, f5ee71e |
| SLVT share | at most 32% | 4.94% routed | tile_signoff_6, f5ee71e |
| hold-buffer area | at most 8% | 3.05% routed | tile_signoff_6, f5ee71e |
| tile DRC and routing | clean | 0 detailed-route violations, DRC and LVS pass (DRC on 36 of 120 windows) | tile_signoff_6, f5ee71e |
| tile scan shift, 16 chains on four phases | every chain passes | passes, 370 to 373 flops a chain | tile_signoff_6, f5ee71e |
| tile size | about 26,000 instances (estimate) | 33,754 placed instances, 37,089 cells after the tree, repair and routing; corrected in the plan | tile_final_1, a9f34a1 |
| static IR drop of the tile, early | 0.4% share | 0.16% at 1.6 W/mm2, uniform map | tile_place_2, f317ab8 |
| static IR drop of the tile, functional | 0.4% share | VSS 0.344%, VDD 0.318% | tile_signoff_6, f5ee71e |
| mutants caught, cluster bench | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | cluster_mutants_4, 61b2b34 |
| mutants caught, tile bench | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | tile_mutants_3, 7e4b9d1 |
| coverage, lines and branches | 90% | passes at both levels | CI, 3e1304d |
| cluster routing and DRC | clean | 0 detailed-route violations; sign-off routing, DRC (244 of 1,220 windows) and LVS pass | cluster_signoff_5, 5d782ef |
| PCLK insertion from the cluster root, flat | at most 595 ps | 587.7 ps at the top's group 1 registers; tiles 274.3 to 274.4 ps each from their pin | cluster_route_4, 5d782ef |
| PCLK skew across the cluster, flat, common path pessimism removed | at most 100 ps | 147.5 ps (the top's group 1 registers late against tile 7 early); tiles 65.3 ps each | cluster_route_4, 5d782ef |
| flat timing, slow setup and fast hold | met in every mode | setup met, func +7.1 ps, shift +905.1 ps, capture +274.2 ps; hold -6.6 ps in func (port inputs into the tiles' first registers), -18.2 ps in shift and capture (`scan_in[12]` into the AHB slave) | cluster_route_4, 5d782ef |
| cluster setup and hold (sign-off) | met in every mode | met in every mode: setup func +94.4 ps, capture +281.8 ps, shift +1,303.5 ps; hold +1.9 ps in func and +1.8 ps in shift and capture at FF | cluster_signoff_5, 5d782ef |
| cluster slew (sign-off) | at most 320 ps | met, worst 240.7 ps (4 pins at 373.7 ps in cluster_signoff_4, before the 100 um wire cut) | cluster_signoff_5, 5d782ef |
| cluster SLVT share and hold buffers | at most 32% and 8% | 5.04% and 3.14% for the whole cluster (top alone 6.15% and 4.13%) | cluster_route_4, 5d782ef |
| cluster top's own cells | about 14,000 (estimate), locked limit 28,000 | 27,610 | cluster_route_4, 5d782ef |
| static IR drop, functional, cluster | 2.0% share | VDD 1.19%, VSS 1.36% | cluster_signoff_5, 5d782ef |
| static IR drop in shift, tile and cluster | 0.4% and 2.0% shares | tile VDD 0.053%, VSS 0.056% (tile_signoff_6, f5ee71e); cluster VDD 0.276%, VSS 0.320% (cluster_route_4, 5d782ef) | tile_signoff_6, cluster_route_4 |
| cluster scan shift, 16 chains | every chain passes | passes, 3,204 to 3,215 bits a chain, within 0.21% of their mean | cluster_route_4, 5d782ef |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through placement with its checks in every mode, `signoff run --early` at both levels, the four-state reset simulations, the early IR estimate and every bad-input case (21 min 27 s from a fresh clone at 28197f7) |
| `make tile-place` | the tile from RTL through detailed placement |
| `make tile-gds tile-views` and the stages in `flow/backend.mk` | clock tree, repair, routing, the repair stage on the routed tile and its threshold swaps in place (`TILE_ECO=0` leaves both out), finish, GDS, LEF and one Liberty view a corner |
| `make cluster-synth` and the stages in `flow/cluster.mk` | the cluster top with the tiles as macros, from floorplan to GDS: one detailed route to the end, then threshold swaps in place on its parasitics. `CLUSTER_ECO=1` adds the repair stage on the routed cluster, which routes every net again, and then caps the first route at two passes |
| `make tile-scan-shift`, `make cluster-scan-shift` | the scan shift simulation through every chain on its own phase (`flow/checks.mk`) |
| `make flat-timing`, `cluster-measure`, `tile-ir-shift`, `cluster-ir-shift` | flat timing across the hierarchy, the cluster's SLVT and hold-buffer shares and the static drop in shift (`flow/measure.mk`) |
| `make signoff` | both levels rebuilt to GDS, `signoff` on each and every own check; fails unless sign-off passes |

Open items stand in `signoff/pending`, each with its figure and run. Since
`tile_signoff_6` and `cluster_signoff_5` only the row of the project's flat
timing (`cluster_route_4`) is left.

The RTL is frozen at commit a7d92d7, the last change to `rtl/`. The runs of
the first full pass called for no further RTL change: the cluster's scan hops
and the tiles' constant width outputs are handled in the constraints, and the
top's phase groups balance the cluster-wide chains within 1%. Coverage runs
in CI at both levels. The routed tile's cell area gives the outline for the
limits, 142.02 x 71.01 um (the plan's tile outline section); the layouts of
this pass still use 144.18 x 72.09 um.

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
- Skew across the cluster, with common path pessimism removed, reads
  147.5 ps against 100 ps in `cluster_route_4`, between the top's group 1
  registers (late) and tile 7 (early); it was 126.5 ps between tiles 1 and
  6 in `cluster_route_3`. Each tile's own tree takes 65 ps with derates,
  and the trunk's branches and the top's registers differ by the rest,
  beyond the plan's 88 ps budget. The top's registers run about 24 ps
  further ahead of the tiles at the fast corner than at the slow one, and
  the port budgets count from them, so an exact slow-corner match (84.7 ps
  on placement parasitics, run `cluster_balance_1`) cost 6,226 hold
  buffers, 9.13% of the top's area against 8%. Budgeting that hold inside
  the tile would free the match, and needs the tile built again.
- The tiles' timing views give their input pins no transition limit, so
  the cluster's constraints set the kit's 320 ps on the design; before that,
  long top wires into the tiles went unrepaired and unchecked by sign-off
  (up to 3.5 ns at tile 0's scan inputs). With the limit, a fanout cap of
  32 and wires cut at 100 um, the routed cluster has no pin over
  (`cluster_route_4`).
- The cluster's top has 27,610 cells of its own against the requirements'
  estimate of 14,000 (locked limit 28,000), 888 more than in
  `cluster_route_3`, mostly the wire cut and the 12 ps hold margin at
  global route.
- Flat hold misses by 6.6 ps in func on port inputs that go straight
  into the tiles' first registers, where sign-off on the tile views reads
  +1.9 ps. The views are written without derates, and the tile's own 5%
  derates raise the hold at its inputs by 8.8 to 10.4 ps. Repairing that
  at the top by raising the views' hold checks by a tenth took 5,315 hold
  buffers against 1,831 at the tree stage, about 3,500 cells over the
  locked limit (run `cluster_grt_6`); the fix belongs inside the tile. In
  shift and capture, flat hold misses by 18.2 ps on one scan input into the
  AHB slave, whose port budget in flat timing counts from a tile register.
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
