Tile rebuilt to hold its inputs 40 ps early, and its first sign-off
===================================================================

Flat timing of ``cluster_route_4`` missed hold by 6.6 ps at the tiles'
port inputs, where the tile alone read +10.5 ps at the same pin
(``ll_tx_data[250]``). The tile's constraints now give its PIPE, link-layer
and cluster inputs a minimum input delay of -40 ps (commit 5ababac), so the
hold at those inputs is repaired inside the tile. The tile was built again
with ``make tile-views`` from its floorplan, since the constraints feed every
stage from there (1 h 8 min, the route from the guides 31 minutes on twelve
threads).

Before the build, the inputs' hold slack on the tile of ``tile_signoff_6``
was read at the fast corner for each of the 654 timed inputs: 114 had less
than 10 ps and one more than 40 ps. Padded to 40 ps plus the 5 ps margin,
that asked for about 19,300 ps of delay, some 1,760 ``HB1xp67`` or
103 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_signoff_6
     - this build
   * - hold buffers inserted at the tree stage
     - not kept
     - 4,782
   * - cells of the routed tile
     - 37,357
     - 39,540
   * - utilization, routed
     - 55.31%
     - 56.58% (5,585.1 um2 of cells, 34.1 um2 of taps)
   * - hold-buffer area
     - 3.05%
     - 5.27%
   * - SLVT share
     - 4.94%
     - 4.61%
   * - ``pclk`` insertion and skew with derates
     - 308.9 ps, 70.7 ps
     - 310.3 ps, 72.3 ps
   * - static drop in shift
     - VDD 0.053%, VSS 0.056%
     - VDD 0.052%, VSS 0.055%

The swap stage's last report read setup +1.3 ps at the slow corner and hold
+3.9 ps at the fast corner.

Sign-off
--------

``signoff run signoff/brezice_tile.toml -j 6 --record --out
build/so/tile_signoff_7`` ended::

   SIGNOFF FAIL brezice_tile (not signed off): 23 passed; failed: drc, lvs, slack, electrical

- drc and lvs: the GDS was the one of ``tile_signoff_6``. ``make
  tile-views`` does not stream the GDS out, and ``make tile-gds`` had not
  been run. Nothing is wrong with the layout; the GDS was written and the
  checks ran again in ``tile_signoff_8``.
- slack: ``setup/func/SS: -0.000921 ns, ll_tx_data[208] to
  u_lane_crossbar.g_t1[6].t1_data[16]_reg/D``. The input reaches its flop
  through seven ``HB1xp67`` that the -40 ps hold put there, 293 ps at the
  slow corner, and sign-off's own extraction read 2.2 ps less than the flow's
  +1.3 ps. The path's hold slack at the fast corner is 45.9 ps.
- electrical: eight pins over the 320 ps transition limit, worst 373.5 ps
  at ``u_lane_crossbar.g_index[3].tx_pick_OAI21x1_ASAP7_75t_R_Y_7/A1``. The
  net is the output of ``g_t1[0].t1_data[7]_reg`` (``SDFHx2``, RVT), 29 fF
  of wire across 80 um of the crossbar band to five loads. The route from
  the guides had lengthened it past what the repair's 20% margin allowed for,
  and the swap stage did not check slew.

Fix
---

The swap stage now swaps in place for sign-off's margins before its other
swaps (``flow/tile/5_4_swap.tcl``): the driver of every pin within 10% of
the transition limit turns SLVT, and every cell on a path with less than
5 ps of setup slack turns SLVT where its hold slack leaves 15 ps. The
resizer's own swap to a margin crashed on this database (signal 11 in the
global router's callback from ``swapMaster``), and walking the setup paths'
objects crashed too, so the paths are read from the timing report::

   eco: 15 pins within 10% of the transition limit
   eco: 5 of 5 cells to SL
   eco: 34 cells on setup paths under 5 ps swapped to SL
   after: slow setup WNS 7.5 ps, hold WNS 18.0 ps
   after: fast setup WNS 226.3 ps, hold WNS 3.9 ps

The 34 cells are the 14 ``HB1xp67`` of the two input paths under 5 ps and
the buffers of the scan enable tree, which the stage turns SLVT anyway. The
abstract did not change, and the timing views moved by up to 2 ps.
