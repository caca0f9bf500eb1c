Tile mutants, first draw
========================

``signoff run signoff/brezice_tile.toml --only mutants -j 3`` ran the tile
bench's nine runs against 50 mutants, on the RTL and bench of commit
ee572f0. It took 12.7 minutes on three cores.

::

   FAIL  mutants      0 of 2 items passed, 758 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The survivors point at behaviour that no run observes:

- test mode: a clock mux select stuck at functional, because no run clocks
  the tile from the test clocks;
- resets of the arbiter's groups 1 and 3 stuck inactive, because the reset
  run trains an x8 link only;
- the EIEOS every 32 TS at Gen3+, the SKP request at its due point, Gen3
  pacing on link 3, and the Linkwidth.Start freshness rule;
- Gen1/2 symbol checks (COM in symbol 1, PAD in the link field) and a
  steering map naming one lane twice.

Each gets a better test in the tile bench; the RTL is not changed for a
mutant. The draw is repeated once those tests are in.
