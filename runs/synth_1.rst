First synthesis counts
======================

Both levels were synthesized with ``make tile-synth`` and ``make
cluster-synth`` at the slow corner and a 1000 ps clock, LVT and RVT cells,
DFFHQx4 excluded. The cluster was read with the eight tiles as black boxes, so
its figure is the top's own logic. The RTL was that of commit e2e5445.

.. list-table::
   :header-rows: 1

   * - level
     - STEER_SOURCES
     - cells
     - flops
     - area (um2)
     - estimate in the plan
   * - tile
     - 8
     - 33,944
     - 5,919
     - 4,607
     - 26,000 placed instances
   * - tile
     - 4
     - 31,941
     - not recorded
     - 4,362
     - earlier RTL revision, see the sizing run
   * - cluster top, own logic
     - 
     - 11,345
     - about 3,830
     - 1,735
     - 14,000 placed instances with port buffers

Lines from ``build/brezice_tile/reports/1_synth_stat.txt``::

   33944 4.61E+03 cells
   Chip area for module '\brezice_tile': 4607.017560

The tile is about 30% over the plan's estimate at every value of the size
parameter. The crossbar is the only unit that the parameter scales, and it
holds about 4,000 cells at 8 sources and 2,400 at 4. The rest is over its
estimate because the descramblers, ordered-set detection and TS capture of
``lane_rx`` (1,336 cells a lane) and the arbiter's per-link merges (about
2,500 cells) came out larger than planned. Nothing was padded or cut.

The top's own logic is 11,345 cells before the one buffer at each of its
9,825 port bits, so the top will place at about 21,000 instances against the
plan's 14,000. The flops (about 3,800) are close to the plan; the estimate
left too little for the AHB read path and the crossings.

The size parameter is set by the placed count in the sizing run
(``runs/sizing.rst``).
