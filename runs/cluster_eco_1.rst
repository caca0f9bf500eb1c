Repair of the routed cluster, stopped in its route
==================================================

``flow/cluster/5_3_eco.tcl`` was run on the routed database of
``cluster_final_1`` (1,419 router violations after two capped passes), with
the routed tile's views of ``tile_final_1``.

Extraction and repair
---------------------

Flow constraints, extracted parasitics::

   before: slow setup WNS -8.6 ps, hold WNS -14.1 ps
   before: fast setup WNS 279.8 ps, hold WNS -7.7 ps

The top's registers reached 617 ps at the slow corner in flat timing, 70 ps
after the mean of the tiles' registers, because the chains of LVT BUFx4
that balance them to the tiles at the fast corner slow down more than the
tiles' SLVT trees at the slow one. The stage turned those chain buffers SLVT,
which changes no footprint::

   eco: g_group\[0\].u_pclk_mux.u_mux, 616 registers, 3 chain buffers to SLVT, latest pclk 591.9 to 577.1 ps slow, 373.8 to 369.5 ps fast
   eco: g_group\[1\].u_pclk_mux.u_mux, 360 registers, 8 chain buffers to SLVT, latest pclk 618.6 to 585.0 ps slow, 374.6 to 365.9 ps fast
   eco: g_group\[2\].u_pclk_mux.u_mux, 317 registers, 0 chain buffers to SLVT, latest pclk 592.0 to 592.0 ps slow, 377.4 to 377.4 ps fast

Slew repair at a 10% margin put 22 buffers on 18 nets. Hold repair, with a
10 ps margin to cover the tile's new ``pclk`` port buffer (run
``tile_eco_1``), put in 694 buffers (407 before the swap).

Detailed route
--------------

The first attempt kept the untouched nets' wires and was stopped at 20% of
its first pass::

   Completing 10% with 0 violations.
   Completing 20% with 245280 violations.

A second start stopped at the route command, because the stage's script was
edited while it ran (OpenROAD reads a script as it goes). The third destroyed
every signal wire and routed from the guides on twelve threads, beside the
tile's route::

   [INFO DRT-0199]   Number of violations = 12131.
   Completing 40% with 7639 violations.

The first pass took 62 minutes and the second had reached 40% after 40
more. It was stopped there, since the remaining passes (the first route
needed 59 minutes for its second) would not have ended with time for a
finish and sign-off in the working session, and the database is written only
when the route ends. Nothing of this run reached the final files; sign-off
of the cluster (run ``cluster_signoff_1``) read the files of
``cluster_final_1``.

Not done: the route's remaining passes, the finish and sign-off of the
repaired cluster.
