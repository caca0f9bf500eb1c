Whole sign-off of the cluster
=============================

``signoff run signoff/brezice_cluster.toml -j 12 --record`` on the files of
``cluster_route_2`` (commit 42ea206) with the tile views and GDS of
``tile_eco_3``, and the pending list as changed for this run (hold and slew
rows with that route's figures, the drc row taken off). It took 61 minutes
on twelve jobs, with the own checks beside it on four threads. It is the
cluster's first whole run to end::

   SIGNOFF OPEN brezice_cluster (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the cluster's figures into ``runs/signoff.csv`` for the first
time.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, rtl, placement, grid, bench,
       parasitics, corners, macros, coverage, crossings, power, routing, lvs,
       levels, goals
     - pass
   * - gatesim
     - pass, 14 of 14
   * - ir
     - pass, VDD 1.19% at tile 0, VSS 1.36% at tile 3, of the 2.0% share
   * - power
     - 162.9 mW, 154.4 mW of it in the eight tiles
   * - drc
     - pass, 0 markers in 244 of the die's 1,220 windows; 199,252 markers
       in 17 rules that stock blocks break too, not judged
   * - mutants
     - pass; survivors 8 and 28 of the first set, 90, 106 and 108 of the
       control set
   * - clocks, sdc, constrained, exceptions
     - pass (the first time these audits ended on the cluster; 60 minutes
       for the capture mode's walk of its ports)
   * - slack
     - open: setup met in every mode (func +113.3 ps, capture +236.8 ps,
       shift +960.0 ps at SS); hold met in shift and capture (+1.5 ps at
       FF); func hold -20.4 ps at FF, -15.1 ps at TT, -11.5 ps at SS on 25,
       12 and 6 endpoints, tiles 6 and 7 into their slices' registers
   * - electrical
     - open: slew on six scan enable pins of ``u_slice[4]``, worst 324.4 ps
       at FF against 320 ps, in every mode

Clock skew at the registers, as sign-off reads it through the tiles'
views, was 103.1 ps, and the port skew 59.5 ps; ``clocks`` judges them
against its own bounds and passed.

Own checks on the same files
----------------------------

Run directly on the files, since ``make`` would have rebuilt the tile's
repair stage first (see ``cluster_route_2``)::

   FIGURE cluster_own_slvt_cell_pct 5.19
   FIGURE cluster_own_hold_buffer_area_pct 4.07
   FIGURE cluster_slvt_cell_pct 4.96
   FIGURE cluster_hold_buffer_area_pct 3.13
   ir_shift: VDD 39.800 mW, worst drop 1.930 mV, 0.276% of 0.70 V against 2.0%
   ir_shift: VSS 39.800 mW, worst drop 2.240 mV, 0.320% of 0.70 V against 2.0%
   scan_shift: PASS cluster 16 chains, 51374 shift cycles for 51374 flops and 144 lockup latches counted, 16 tails held by a latch, lengths within 0.21% of their mean

Flat timing fails (figures in ``cluster_route_2``): func setup -344.3 ps on
an idle scan hop into tile 0, skew 127.3 ps against 100 ps, hold -24.6 ps
in func and -5.0 ps in shift and capture.

After the run
-------------

The cluster's constraints now set the kit's 320 ps transition limit on the
whole design, because the tiles' views give their input pins none, and
neither the repair nor this run's electrical check saw the 1.5 to 3.5 ns
slews at tile 0's scan inputs. ``signoff run --early`` passes with it. A
whole run with it will also fail slew on those pins and the tiles'
``test_mode`` pins, which the slew row now names.

Not run: a second whole run with the new limit, and any repair of the
misses, each of which needs new cells and another route.
