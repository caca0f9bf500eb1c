Release runs on the build of record
===================================

``signoff run signoff/NAME.toml --release`` judged the files of
``make_signoff_1`` (tile of ``tile_signoff_10``, cluster of
``cluster_route_7``) at commit a6011b2, whose flow inputs equal those of
0531f7e. The checkout had its locked limits beside it, so ``lock`` ran and
passed. The tile's run took 53 minutes with 4 jobs, the cluster's 77
minutes with 6 jobs, beside the cluster's route, its own sign-off and CI.

::

   SIGNOFF FAIL brezice_tile (not signed off): 27 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL brezice_cluster (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The tile fails one check. The bench of commit d16250e added a check that
``sts_cfg_pending`` falls two cycles after ``cfg_valid`` rises while every
link has been quiescent since reset (*Brezice-LTSSM interface*, Bifurcation
and steering). It passes on the RTL and on the synthesized netlist, and
fails on the final netlist in 6 of the 12 runs, from every start::

   FAIL  gatesim      18 of 24 items passed, 2511 s
           fail final/test=clocks: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 27 test clocks: sts_cfg_pending still high two cycles after cfg_valid rose, with every link quiescent since reset

The same runs also fail in x4, x2, reset, steering and upconfigure. The
equivalence and RTL checks of the same run prove the final netlist equal to
the synthesized one and to the RTL with ``scan_en`` and ``test_mode`` at 0,
so the difference lies in what the zero-delay gate simulation does with the
routed netlist, or in a behaviour outside the proof, and it was not found.
The check stays in the bench as a listed miss. The cluster fails only
``levels``, because the tile's last whole run is this one. Every other
check of both runs passes, and ``record`` passes with every figure within
2% of ``runs/signoff.csv``.

The own checks added after 0531f7e ran on the same build folder at a6011b2
and passed:

::

   check_handoff: brezice_tile passes
   check_handoff: brezice_cluster passes
   case handoff_renamed_port: FAIL sdc func: ll_rx_vlaid[3] is not a port
   case scan_unknown_input: scan_shift: FAIL chain  5 tclk1 length 372 bits 372, scan_out after the fill depends on the initial state, so it would be unknown
   flat_timing: worst hop in shift at the slow corner from tclk3 to tclk0
   flat_timing: pass at the slow corner in func, shift, capture
   flat_timing: pass at the fast corner in func, shift, capture

.. list-table:: worst path between phase groups, flat, in ps
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - shift
     - +959.7, ``tclk3`` to ``tclk0``
     - +2,480.3, ``tclk3`` to ``tclk2``
   * - capture
     - +959.7, ``tclk3`` to ``tclk0``
     - +154.8, ``tclk0`` to ``tclk3``

The crossing check and its two cases passed in CI at a6011b2 (17 min 44 s
for the whole CI from a fresh clone with an empty HOME, at low priority).

signoff/pending lists ``brezice_tile:gatesim`` and
``brezice_cluster:levels``, so release 1.0 is not signed off.
