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

![routed tile](runs/tile_final_1.png)

The routed tile (run `tile_final_1`): lane columns in the south, the crossbar
(orange) at both ends of the band above them, the LTSSM bank and consensus
arbiter (purple) at its centre, the tile's own registers along the north edge.

The design is not signed off. The tile is routed with no violation and has
its GDS and views. Its whole sign-off run (`tile_signoff_1`) is open on three
checks, all on the pending list: setup misses by 8.7 ps, hold by under 1 ps,
337 crossbar pins exceed the slew limit, six ports lack a buffer, and VSS
drop exceeds its share by 0.014 points. The cluster is routed to GDS with
1,419 router violations left after two passes (run `cluster_final_1`), and
its sign-off fails on routing, LVS shorts from that route, gate-level
simulation, slack and slew, each on the pending list. The cluster's clocks,
sdc, constrained and exceptions checks, which wait on a timing audit over its
9,825 ports, had not finished when work stopped. Its drc fails on 7 rules
in the sampled windows, all from the unfinished route.
`STEER_SOURCES` is 4 (run `sizing`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| receive throughput, `lane_words_per_kcycle` | at least 984 | 984, tile and cluster | bench workload runs, f317ab8 |
| transmit acceptance, `ll_tx_words_per_kcycle` | at least 981 | 981 tile, 982 cluster | bench workload runs, f317ab8 |
| receive latency, `rx_latency_cycles` | at most 6 | 5 | bench workload runs, f317ab8 |
| tile setup, slow corner, extracted | met in every mode | func -8.7 ps (2 endpoints), capture -8.3 ps (4 endpoints, `scan_en`), shift met | tile_final_1, a9f34a1 |
| tile hold, fast and slow corners | met in every mode | -0.7 ps at `scan_in[11]`, all else met | tile_final_1, a9f34a1 |
| tile slew | at most 320 ps | 378 ps, 337 crossbar pins over | tile_final_1, a9f34a1 |
| PCLK insertion delay in the tile | at most 350 ps (290 planned) | 297.7 ps | tile_final_1, a9f34a1 |
| PCLK skew in the tile, with derates | at most 80 ps (60 planned) | 69.6 ps | tile_final_1, a9f34a1 |
| tile utilization | 57% | 55.08% routed (57% needs a 142.02 x 71.01 um outline) | tile_final_1, a9f34a1 |
| SLVT share | at most 32% | 3.92% routed | tile_final_1, a9f34a1 |
| hold-buffer area | at most 8% | 3.01% routed | tile_final_1, a9f34a1 |
| tile DRC and routing | clean | 0 detailed-route violations, LVS passes | tile_final_1, a9f34a1 |
| tile scan shift, 16 chains on four phases | every chain passes | passes, 370 to 373 flops a chain | tile_final_1, a9f34a1 |
| tile size | about 26,000 instances (estimate) | 33,754 placed instances, 37,089 cells after the tree, repair and routing; corrected in the plan | tile_final_1, a9f34a1 |
| static IR drop of the tile, early | 0.4% share | 0.16% at 1.6 W/mm2, uniform map | tile_place_2, f317ab8 |
| static IR drop of the tile, functional | 0.4% share | VSS 0.414%, VDD within its share | tile_signoff_1, 535e1f5 |
| mutants caught, cluster bench | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | cluster_mutants_2, 5d97676 |
| mutants caught, tile bench | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | tile_mutants_3, 7e4b9d1 |
| coverage, lines and branches | 90% | passes at both levels | CI, 3e1304d |
| cluster routing and DRC | clean | 1,419 router violations after two passes, 68 LVS shorts, 182 DRC markers in 7 rules (244 of 1,220 windows) | cluster_final_1, 83709b9 |
| PCLK insertion from the cluster root, flat | at most 595 ps | 617.3 ps; tiles 269.3 to 281.8 ps each | cluster_final_1, 83709b9 |
| PCLK skew across the cluster, flat | at most 100 ps | 198.0 ps; tiles 66.6 to 70.5 ps each | cluster_final_1, 83709b9 |
| flat timing, slow setup and fast hold | met in every mode | func setup -1,536 ps (idle scan hops), shift +903 ps, capture +4.0 ps; hold -9.9 ps func, -12.2 ps shift and capture | cluster_final_1, 83709b9 |
| cluster setup and hold (sign-off) | met in every mode | setup -330 ps func (idle scan inputs), -11.0 ps capture; hold -12.5 ps | cluster_final_1, 83709b9 |
| cluster SLVT share and hold buffers | at most 32% and 8% | 3.74% and 2.96% for the whole cluster (top alone 1.61% and 2.35%) | cluster_final_1, 83709b9 |
| static IR drop, functional, cluster | 2.0% share | VDD 1.19%, VSS 1.35% | cluster_final_1, 83709b9 |
| static IR drop in shift, tile and cluster | 0.4% and 2.0% shares | tile VDD 0.053%, VSS 0.063%; cluster VDD 0.273%, VSS 0.317% | tile_final_1, cluster_final_1 |
| cluster scan shift, 16 chains | every chain passes | passes, 3,204 to 3,215 bits a chain, within 0.21% of their mean | cluster_final_1, 83709b9 |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through placement with its checks in every mode, `signoff run --early` at both levels, the four-state reset simulations, the early IR estimate and every bad-input case (61 min from a fresh clone at 83709b9, run at low priority beside a routing run) |
| `make tile-place` | the tile from RTL through detailed placement |
| `make tile-gds tile-views` and the stages in `flow/backend.mk` | clock tree, repair, routing, the repair stage on the routed tile (only with `TILE_ECO=1`), finish, GDS, LEF and one Liberty view a corner |
| `make cluster-synth` and the stages in `flow/cluster.mk` | the cluster top with the tiles as macros, from floorplan to GDS (`CLUSTER_ROUTE_PASSES=1` caps the route at two passes, as in `cluster_final_1`) |
| `make tile-scan-shift`, `make cluster-scan-shift` | the scan shift simulation through every chain on its own phase (`flow/checks.mk`) |
| `make flat-timing`, `cluster-measure`, `tile-ir-shift`, `cluster-ir-shift` | flat timing across the hierarchy, the cluster's SLVT and hold-buffer shares and the static drop in shift (`flow/measure.mk`) |
| `make signoff` | both levels rebuilt to GDS, `signoff` on each and every own check; fails unless sign-off passes |

Open items stand in `signoff/pending`, each with its figure and run. The
tile's rows come from its whole sign-off run (`tile_signoff_1`, on the files
of `tile_final_1`) and the cluster's from its sign-off on the files of
`cluster_final_1`.

The RTL is frozen at commit a7d92d7, the last change to `rtl/`. The runs of
the first full pass called for no further RTL change: the cluster's scan hops
and the tiles' constant width outputs are handled in the constraints, and the
top's phase groups balance the cluster-wide chains within 1%. Coverage runs
in CI at both levels. The routed tile's cell area gives the outline for the
limits, 142.02 x 71.01 um (the plan's tile outline section); the layouts of
this pass still use 144.18 x 72.09 um.

## Weaknesses

- The repair stage on the routed tile (`flow/tile/5_3_eco.tcl`) has not
  converged and is off by default. A plain incremental route of the routed
  tile, with no edits, passed over the first 20% of the tile without a
  violation in 17 minutes before it was stopped, and the version with port
  buffers and slew repair stood at 506,991 violations after 30% of its first
  pass. The cause of the difference was not found.
  The tile's setup, hold, slew and port-buffer misses wait on it.
- The tile's VSS drop is 0.014 points over its share at the clock-mux drivers
  on the north edge.
- The cluster's detailed route was capped at two passes and left 1,419
  violations, which leave 68 shorts among the PIPE nets of the south strip. The
  tile needed six passes to converge from a similar first pass.
- The cluster's gate-level simulations fail on an LTSSM invariant assertion
  in the first pclk cycle, while the RTL bench passes; the cause is not yet
  confirmed.
- The cluster's idle scan inputs and outputs, and the scan hops into tile 0,
  are timed in func mode as if scan_en could be 1. The hops are relaxed at
  the tile pins, which flat timing reads through to the first scan flop, so
  flat timing's func setup figure (-1,536 ps) is set by those hops.
- The cluster's `pclk` reaches 617.3 ps at the latest tile register, with
  198.0 ps of skew across the cluster, against 595 and 100 ps (flat timing on
  `cluster_final_1`). The trunk has normal-width wires since the route could
  not close on double width.
- The cluster's reset synchronizer output fans out over the whole strip, and
  hold buffers on its shared stem put about 220 ps on the paths to the far
  slices at global route.
- Sign-off lists seven surviving tile mutants; the bench passes its bar but
  they still need better tests.
- The scan shift simulation has not been seen to fail on an unknown value
  through its driver.
- The cluster's flow scripts repeat parts of the tile's stage scripts, and
  the tile's repair stage repeats the cluster's port-buffer loop.

## Documents

- `doc/plan.rst`: the specification, with clocking, resets, test modes,
  floorplan and the derived budgets
- `doc/interface.rst`: ports, registers and link training
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
