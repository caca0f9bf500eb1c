Cluster mutants, a reversed x8 link on tile 6
=============================================

Mutant 28 of the first draw forces bit 2 of slot 7's lane to 1 where tile
6's consensus arbiter looks up whether the mirrored slot reaches it
(``mirror8_ok``). With ``STEER_SOURCES`` at 4, slot 0 reaches lanes 0, 1, 3
and 7, so the mutant differs from the design only when slot 7 is steered
from lane 0 or 1 and an x8 link may then be taken as reversed. The bench
never steered tile 6 that way.

The bifurcation run now also gives tile 6 a fully reversed steering map
(position i takes lane 7 - i) and trains its x8 link against a partner on
lanes in order. The interface (bifurcation and steering, and
Config.Lanenum.Wait in link training) requires the tile to reverse the
numbering, so that slot 48 + j carries lane 48 + j as lane number j, at Gen5,
with the link held in L0 while tile 0 changes its bifurcation. The run's
existing receive, transmit and status checks judge it.

On a copy of the RTL mutated in tile 6 alone the run fails, and sign-off's
own mutant run gives the same four lines::

   BENCH FAIL bifurcation t=9169000 cycle=9168: x4 link on a x8 tile, reversed x8 on tile 6: link 24 not in L0 at rate 4 after 9000 cycles (link up 0, rate 0, partner state 4)
   BENCH FAIL bifurcation t=9287000 cycle=9287: x4 link on a x8 tile, reversed x8 on tile 6: read 444 = 00000806, expected 0001c809 under mask ffffffff
   BENCH FAIL bifurcation t=9288000 cycle=9287: link 24 left L0
   BENCH FAIL bifurcation t=17245000 cycle=17245: events of tiles 0 and 6: read 448 = 00000000, expected 00000001 under mask ffffffff

``signoff run signoff/brezice_cluster.toml -j 3 --only bench,mutants`` with the
bench of commit 2bbe4ed::

   PASS  bench        15 of 15 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 1410 s
     all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Survivors left: 8 of the first draw (the acknowledge toggle of the
prescaler's crossing, read in ``cluster_mutants_2``), and 90, 106 and 108 of
the control draw, which were not worked on because that bar passes.
