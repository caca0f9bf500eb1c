Whole sign-off of the cluster
=============================

``signoff run signoff/brezice_cluster.toml -j 8 --record`` on the files of
``cluster_final_1`` and the tile views and GDS of ``tile_final_1`` that it was
built on, with the constraints, bench and pending list of commit 796cc70.
The run was made from a second checkout of that commit whose build folder
held copies of those tile files, because the tile's own files were being
replaced by ``tile_eco_1`` at the time.

The run started at 05:47 and had not ended when work stopped at 07:30: its
drc had judged 143 of its 244 windows, and its mutant check and four timing
audits (exceptions, clocks, constrained, sdc) were still running. It gave
no verdict and wrote no record. The checks that ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, rtl, placement, crossings,
       grid, bench, parasitics, corners, macros, coverage, power
     - pass
   * - gatesim
     - pass, 14 of 14 (0 of 14 in run ``cluster_final_1``)
   * - ir
     - pass, VDD 1.19%, VSS 1.35% of the 2.0% share
   * - slack
     - open: setup -3.7 ps in func (one endpoint, ``u_reset_sync.u_hrst_sync``
       to ``u_slice[0].p_hold_reg``), -11.0 ps in capture (``scan_en`` into
       tile 0); hold -12.5 ps at SS, -6.6 ps at FF in func, -6.7 ps in shift
       and capture
   * - electrical
     - open: slew, 69 pins at SS and 168 at FF, worst 374 ps
   * - lvs
     - open: 68 shorts among the PIPE nets of the south strip
   * - routing
     - open: the 1,419 violations of the capped route
   * - drc, mutants, exceptions, clocks, constrained, sdc
     - not ended

Against the part runs on the same layout (run ``cluster_final_1``), the
relaxed idle scan ports take setup in func mode from -330.1 ps to -3.7 ps,
the scan outputs' row has nothing left to hold, and the gate-level runs
pass with the bench's assertions held off until reset reaches the tiles.

Flat timing
-----------

``scripts/flat_timing.tcl`` at the slow corner in func mode on the same
files, with the constraints of commit 31ba1cb::

   FIGURE flat_setup_wns_func_ps -13.1
   flat_timing: pclk skew between g_group[1].u_pclk_mux.u_mux late 617.3, u_tile[6] early 419.3, shared to clock_trunk_0/Y with 5.6 ps of credit
   FIGURE flat_pclk_insertion_ps 617.3
   FIGURE flat_pclk_skew_ps 192.4

The worst setup paths are the LTSSM timers inside each tile (-7.9 to
-13.1 ps), which the tile's own repair has since closed in its own timing.
The bad case ``flat_slow_tile_branch`` (the trunk buffer into tile 0 with a
late derate of 8) fails the skew at 278.9 ps, as it must.

Not run on these files: flat timing at the fast corner and in shift and
capture with the new constraints (they change func mode alone).
