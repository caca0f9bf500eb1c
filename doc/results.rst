Brezice-LTSSM results
=====================

These are the results of the build of record, made by ``make signoff`` from
an empty build folder at commit ce06847 (run ``make_signoff_2``). The tile's
sign-off run is ``tile_signoff_11``, the cluster's routed build
``cluster_route_8`` and its sign-off run ``cluster_signoff_9``. The release
runs ``tile_release_2`` and ``cluster_release_2`` pass on the same files.
Every figure is taken as the specification asks: setup at SS (0.63 V, 100 C) and hold at FF, with 5% derates early and
late and extracted parasitics.

Timing
------

Slack is the worst over every path of the mode, the ports included. TNS is
0 wherever the worst slack is positive. Flat timing is the project's own
script on the cluster's and the tiles' netlists and parasitics together, so
the tile's paths are timed with the cluster's trunk and derates in place.

.. list-table:: setup at SS, WNS and TNS in ps
   :header-rows: 1

   * - mode
     - tile (``tile_signoff_11``)
     - cluster (``cluster_signoff_9``)
     - flat (``cluster_route_8``)
   * - func
     - +6.4, 0
     - +51.6, 0
     - +10.2, 0
   * - shift
     - +1,335.5, 0
     - +965.4, 0
     - +962.9, 0
   * - capture
     - +70.0, 0
     - +267.9, 0
     - +221.3, 0

.. list-table:: hold at FF, WNS and TNS in ps
   :header-rows: 1

   * - mode
     - tile (``tile_signoff_11``)
     - cluster (``cluster_signoff_9``)
     - flat (``cluster_route_8``)
   * - func
     - +0.9, 0
     - +6.1, 0
     - +0.9, 0
   * - shift
     - +0.9, 0
     - +6.1, 0
     - +0.9, 0
   * - capture
     - +0.9, 0
     - +6.1, 0
     - +0.9, 0

The cluster's shift setup figure is an output path (``ahb_hrdata`` against
its 1.1 ns budget); its worst path between registers has +1,318.0 ps. The
worst capture path at both levels starts at ``scan_en``, which is launched
by ``tclk0`` and must reach every scan enable before the next phase edge.

Hops between phase groups are the paths from one test clock to another in
shift and capture. No scan chain crosses phase groups, so these are
functional paths that the test modes time with the stagger of the four
phases. The flat timing gives them apart:

.. list-table:: worst path between phase groups, flat (``cluster_route_8``), in ps
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - shift
     - +962.9 (``tclk3`` to ``tclk0``)
     - +2,484.9 (``tclk1`` to ``tclk0``)
   * - capture
     - +962.9 (``tclk3`` to ``tclk0``)
     - +164.7 (``tclk0`` to ``tclk3``)

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - ``pclk`` insertion within a tile, from its pin
     - 350 ps
     - 308.7 ps alone, 274.2 to 274.5 ps in the cluster
     - ``tile_signoff_11``, ``cluster_route_8``
   * - ``pclk`` skew within a tile, with derates
     - 80 ps
     - 62.1 ps alone, 56.6 to 56.7 ps in the cluster
     - ``tile_signoff_11``, ``cluster_route_8``
   * - ``pclk`` insertion from the cluster root
     - 595 ps
     - 559.2 ps
     - ``cluster_route_8``
   * - ``pclk`` skew across the cluster, common path pessimism removed
     - 100 ps
     - 93.5 ps, tile 6 late against tile 0 early
     - ``cluster_route_8``

The tile alone is timed with the buffer on its ``pclk`` port and an ideal
edge at the pin. In the cluster the trunk drives the pin, and the tile's
figures count from it.

Area and cells
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - tile
     - cluster
   * - utilization, cells and taps over the core
     - 57%
     - 56.29% of the 142.02 x 69.93 um core
     -
   * - SLVT share of cells
     - 32%
     - 4.49%
     - 4.62% (top alone 6.16%)
   * - hold-buffer area
     - 8%
     - 5.00%
     - 4.74% (top alone 1.78%)
   * - placed instances without fillers
     -
     - 40,493, taps included
     - 355,272: eight tiles and 31,328 in the top, taps included

Static IR drop
--------------

Drop is given as a share of the 0.7 V supply. The functional workload has
all 32 links in L0 at Gen5 with scrambled traffic on every lane. The
specification's limit of 3% applies at 1.25 times that workload's power,
and static drop scales with current, so the functional sum is scaled by
1.25. The shift workload toggles half the flops on each shift edge and is
held to 3% as it is.

.. list-table:: worst static drop in %
   :header-rows: 1

   * - workload, rail
     - tile
     - cluster
     - sum
     - sum at 1.25 times the power
     - limit
   * - functional, VDD
     - 0.357
     - 1.187
     - 1.544
     - 1.93
     - 3
   * - functional, VSS
     - 0.364
     - 1.351
     - 1.715
     - 2.14
     - 3
   * - shift, VDD
     - 0.056
     - 0.274
     - 0.330
     -
     - 3
   * - shift, VSS
     - 0.059
     - 0.319
     - 0.378
     -
     - 3

The functional figures are sign-off's ``ir`` check (``tile_signoff_11``,
``cluster_signoff_9``) at the workload's power, 19.20 mW a tile and
161.9 mW for the cluster. The shift figures are the project's own static
drop in shift (``make tile-ir-shift cluster-ir-shift``), 4.55 mW a tile and
39.8 mW for the cluster.

Scan shift
----------

The own scan shift simulation (``make tile-scan-shift cluster-scan-shift``)
runs the routed netlist with ``test_mode`` and ``scan_en`` at 1 and all four
test clocks in their stagger. Each chain is filled with zeros, a single
marker bit measures its length, and a pattern as long as the chain (0011
repeated, then a pseudo-random sequence of its own) is shifted through and
compared bit for bit. The simulation runs twice from different random
initial states, and a chain passes only if its length equals its flop count,
every bit matches and the two runs agree after the fill.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - phases
     - lengths in flops
     - result
   * - tile
     - 16, four a phase
     - ``tclk0`` to ``tclk3``
     - 371 to 374, 5,959 flops and 16 lockup latches
     - every chain passes
   * - cluster
     - 16, four a phase, each through the top's segment and tiles 0 to 7
     - ``tclk0`` to ``tclk3``
     - 3,212 to 3,223, 51,502 flops and 144 lockup latches
     - every chain passes
