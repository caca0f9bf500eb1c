Tile mutants, fourth draw
=========================

The draw of ``tile_mutants_3`` left three survivors in control logic, and
the interface left two questions open: what is in force, and what
``sts_cfg_pending`` shows, between a reset of the ``pclk`` domain and the
next load, and to which state a set started in the cycle of a state change
belongs. The interface (bifurcation and steering, states) now answers both,
and the tile bench checks the answers. The RTL is unchanged.

Mutants 90 and 97 hold the arbiter's reset of phase group 3 and of group 1
at 0, so the steering of positions 6 and 7, or 2 and 3, survives a reset.
The interface now puts x8 and the identity map in force from cycle *t* + 3
of every reset, and has ``sts_cfg_pending`` follow the inputs of two cycles
earlier until ``cfg_valid`` has been high. Every run now checks this from
cycle *u* + 3, and checks that a value still pending when ``cfg_valid``
rises is gone two cycles later. The new ``steering`` run trains x8 with
positions 2 and 3, and 6 and 7, swapped. It resets the tile twice in
mid-traffic, first with the map held at ``cfg_steer`` and then with the
inputs at their reset values, as the register slice drives them, and loads
the map again 100 cycles after release and 50 cycles before ``cfg_valid``.

Mutant 107 keeps lane 0's freshness flag set, so a TS1 that lane 0 held
before Config.Linkwidth.Start counts at once. The partner model has a new
input, ``outside_ts1``, which makes it send TS1 through Recovery on the
lanes that its last Configuration left out. Its default is off, so the
cluster bench, which does not connect it, is unchanged. The new
``upconfigure`` run swaps lanes 0 and 7 in the map, trains x4 with an
eight-lane partner, so lane 0 lies outside the link, and then retrains to
x8 with the option on. The tile must go from Recovery.RcvrCfg to
Config.Linkwidth.Start, choose x8 in normal order, and send link 0 and lane
number ``q`` on partner lane ``q`` in Config.Complete.

The ordered-set check now judges each Gen3+ set by the state shown five
cycles before its first word is on ``pipe_tx``, in place of skipping sets
that start in the cycle of a state change. A set that began in
Recovery.RcvrLock or Recovery.Equalization must be a TS1 or an EIEOS, the
first of them an EIEOS, and a set that began in Recovery.RcvrCfg must be a
TS2. In the ``workload`` run the TS1 on ``pipe_tx`` in cycle 6934 thus
belongs to Recovery.Equalization, and the EIEOS in cycle 6938 is the first
set of Recovery.RcvrLock.

Failures on the mutants
-----------------------

Each mutant was applied by hand to a copy of the tree and the bench was
built with Verilator and run in full. On mutants 90 and 97 the ``steering``
run fails during the second reset, while ``cfg_steer`` holds the identity::

   BENCH FAIL cycle 18190 test steering: sts_cfg_pending 1 with nothing loaded since reset, expected 0 for inputs 0/fac688
   BENCH FAIL 99 times from cycle 18190 to 18288: sts_cfg_pending  with nothing loaded since reset, expected  for inputs /fac

Seven other runs fail the same check at power-up (cycles 20 to 26), where
the positions that the mutant leaves unreset start from random values. The
``clocks`` run stops at the arbiter's reach assertion
(``consensus_arbiter.sv:678``), which the tool's mutants, drawn without
assertions, do not have.

On mutant 107 the tile leaves Config.Linkwidth.Start 16 cycles after entry
on lane 0's old hold. By then the partner has idled its outside lanes again
and no lane holds a new TS1, so Config.Linkwidth.Accept finds no width::

   BENCH FAIL cycle 9283 test upconfigure: link 0: timed out from state 5 to Detect.Quiet with its partner connected

The new Recovery.RcvrCfg rule was seen to fail once, on a copy of the RTL
whose Recovery.RcvrCfg sends TS1 for its first seven cycles::

   BENCH FAIL cycle 6978 test workload: link 0: ordered set ff00001e began in Recovery.RcvrCfg, expected a TS2

Sign-off
--------

``signoff run signoff/brezice_tile.toml --only bench,coverage -j 2`` with the
bench of commit d16250e::

   PASS  coverage     3 of 3 items passed, 583 s
   PASS  bench        19 of 19 items passed, 583 s
   figures: bench_lane_words_per_kcycle=984 bench_ll_tx_words_per_kcycle=981 bench_rx_latency_cycles=5 bench_cycles=26840

``signoff run signoff/brezice_tile.toml --only mutants -j 2`` with the bench
of commit d16250e (the last two lines from the run's ``report.json``)::

   PASS  mutants      2 of 2 items passed, 458 s
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The tool caught mutants 90 and 97 in the ``speed`` run, at power-up, and
mutant 107 in the ``upconfigure`` run with the line above.

.. list-table::
   :header-rows: 1

   * - draw
     - first
     - second
     - third
     - fourth
     - bar
   * - all modules
     - 23 of 30
     - 28 of 30
     - 30 of 30
     - 30 of 30
     - 26
   * - control logic
     - 12 of 20
     - 15 of 20
     - 17 of 20
     - 20 of 20
     - 14

The bench now has twelve runs, the most that the bench check allows. They
take 10.7 s of processor time together in the bench check, as Verilator
reports it per run, with ``steering`` at 0.7 s and ``upconfigure`` at
0.4 s. The cluster bench was run once with the new partner model, whose
option it leaves off (``signoff run signoff/brezice_cluster.toml --only bench
-j 2``)::

   PASS  bench        15 of 15 items passed, 175 s

Not run: the new runs at ``STEER_SOURCES`` = 8, and gate-level runs
(``gatesim``) of the changed bench.
