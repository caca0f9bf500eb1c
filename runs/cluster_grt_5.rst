The cluster to global route with the rebuilt tile
=================================================

The route of ``cluster_grt_4`` (B) was lost with the machine, so the
cluster was built again in the flow's own build folder with ``make
cluster-grt`` at commit 3d0378c, on the views of the tile rebuilt in
``tile_eco_4``. This is the first clean build of the cluster through
``make`` with the leaf buffers on the tile trunks and the 8 ps hold margin.
Synthesis to global route took 16 minutes on four threads, beside the
tile's sign-off.

Tree and repair
---------------

::

   trunk pclk, slow corner: tile pins 270.5 to 272.9 ps, tile latency 242.1 ps, target 529.8 ps
   4_3: tile trunks: 120 buffers and their nets derated to 0.76 early
   4_3: [INFO RSZ-0032] Inserted 1668 hold buffers.
   5_1: [INFO RSZ-0038] Inserted 834 buffers in 749 nets.
   5_1: [INFO RSZ-0032] Inserted 196 hold buffers.

Global route ends with no overflow on any layer. The detailed placement
after it counts 26,624 cells.

Timing on a fresh global route
------------------------------

Each mode's sign-off constraints in a session of its own on
``5_1_grt.odb``, routed again globally and timed on its estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - cluster_grt_4 (B)
     - this run
   * - hold buffers at the tree stage
     - 1,831
     - 1,668
   * - hold buffers at global route
     - 448
     - 196
   * - func setup at SS
     - +69.9
     - +112.5
   * - func hold at FF
     - +3.8
     - +7.2
   * - shift and capture hold at FF
     - +6.7
     - +3.8
   * - capture setup at SS
     - +131.3
     - +162.5
   * - pins over the transition limit
     - 0
     - 0

The worst func hold is inside the slices (``u_slice[0].copy_rate[4]_reg``
to ``held_target_width[7]_reg`` on ``hclk``, +7.2 ps; ``pclk`` +7.5 ps in
slice 7); the worst shift and capture hold is slice 0's held steering into
its configuration registers (+3.8 ps). The stage's own report after it
resets the trunk derate reads -15.6 ps at FF, as in the earlier runs.

Not done: the detailed route (about 2.5 hours on twelve threads), the
finish, the whole sign-off and the flat timing, which did not fit in the
time left after the tile's rebuild and sign-off.
