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

![placed tile](runs/tile_place_2.png)

The placed tile (run `tile_place_2`): lane columns in the south, the crossbar
band above them, the LTSSM bank and consensus arbiter at its centre.

The design is not signed off. The tile has been taken through placement in
every build and, once, through its clock tree and global routing; detailed
routing, GDS, the cluster's layout and the full `signoff` runs are open.
`STEER_SOURCES` is 4 (run `sizing`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| receive throughput, `lane_words_per_kcycle` | at least 984 | 984, tile and cluster | bench workload runs, f317ab8 |
| transmit acceptance, `ll_tx_words_per_kcycle` | at least 981 | 981 tile, 982 cluster | bench workload runs, f317ab8 |
| receive latency, `rx_latency_cycles` | at most 6 | 5 | bench workload runs, f317ab8 |
| tile setup at placement, slow corner, ideal clocks | met | func +2.7 ps, shift +1387.0 ps, capture +33.1 ps | tile_place_2, f317ab8 |
| tile hold, fast corner | met | -5.2 ps before the tree; +2.5 ps after the tree, +4.7 ps at global route | tile_place_2, tile_route_1 |
| tile setup after the tree and at global route | met | -2.0 ps and -4.8 ps (TNS -12.7 ps) | tile_route_1, STEER_SOURCES 8 |
| PCLK insertion delay in the tile | at most 350 ps (290 planned) | 332.8 ps | tile_route_1 |
| PCLK skew in the tile, with derates | at most 80 ps (60 planned) | 71.7 ps | tile_route_1 |
| tile utilization | 57% | 50.3% placed, 55.0% after the tree | tile_place_2, tile_route_1 |
| SLVT share | at most 32% | 0.06% placed, 1.01% after the tree | tile_place_2, tile_route_1 |
| hold-buffer area | at most 8% | 2.68% after the tree | tile_route_1 |
| tile size | about 26,000 instances (estimate) | 33,754 placed instances, corrected in the plan | sizing, f317ab8 |
| static IR drop of the tile, early | 0.4% share | 0.16% at 1.6 W/mm2, uniform map | tile_place_2, f317ab8 |
| mutants caught, cluster bench | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | cluster_mutants_2, 5d97676 |
| mutants caught, tile bench | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | tile_mutants_2, 19a45a0 |
| routed timing, IR at the workload, DRC, LVS, cluster clock trunk | see the specification | not measured yet | |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench and mutant checks at both levels, the tile flow through placement with its checks in every mode, `signoff run --early` at both levels, the four-state reset simulations, the early IR estimate and every bad-input case (34 min 22 s from a fresh clone at 19a45a0) |
| `make tile-place` | the tile from RTL through detailed placement |
| `make cluster-synth`, `make cluster-floorplan` | the cluster top with the tiles as black boxes |
| `make tile-route` and the stages in `flow/backend.mk` | clock tree, repair, routing, finish and views of the tile |
| `signoff run signoff/brezice_tile.toml` | the tile's sign-off |

Open items stand in `signoff/pending`, each with its figure; it lists none
while only CI's checks have been run.

## Documents

- `doc/plan.rst`: the specification, with clocking, resets, test modes,
  floorplan and the derived budgets
- `doc/interface.rst`: ports, registers and link training
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
