Tile mutants, third draw
========================

The same draw as in ``tile_mutants_2`` was run again with
``signoff run signoff/brezice_tile.toml --only mutants -j 2`` on commit
7e4b9d1, after the tile bench gained the checks below. The tile RTL is that
of the second draw. The run took 19.7 minutes on two cores.

::

   PASS  mutants      2 of 2 items passed, 1184 s
     all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - first
     - second
     - third
     - bar
   * - all modules
     - 23 of 30
     - 28 of 30
     - 30 of 30
     - 26
   * - control logic
     - 12 of 20
     - 15 of 20
     - 17 of 20
     - 14

New stimulus, all in the ``gen12`` run. At Gen1 and Gen2 the link layer
sends three K words in a row every 40 words (END and COM, two SKP, SKP and
STP), which put a SKP set into the data with its COM in symbol 1. The partner
puts END and STP into its own data, and its lanes 1, 4 and 6 run one symbol
behind the others, so every ordered set on them, the Polling TS with their
PAD link field included, starts in symbol 1.

New checks. The link layer's K words leave ``pipe_tx`` unscrambled four
cycles after they were accepted, and the partner must descramble the data
after them from the reload at the COM. At Gen3+ the first ordered set of
Recovery.RcvrLock and of Recovery.Equalization must be an EIEOS. The
``clocks`` run expects each phase group's outputs at their reset values on
the third edge of ``tclk0`` and on the second edge of a later group's clock,
which is cycle *t* + 3 of the interface, in place of after four edges.

Caught now:

- ``lane_tx.sv:161`` (COM in symbol 1 of lane 7's scrambler) and
  ``lane_rx.sv:236`` (every K symbol in symbol 1 taken as COM on lane 5), by
  the K symbols in Gen1/2 data;
- ``lane_rx.sv:83`` (a PAD link field in symbol 0 on lane 4), by the late
  lanes, which make Polling drop lane 4 and the link train at x4;
- ``ltssm.sv:611``, the EIEOS due flag of link 0. The mutant holds the flag
  low in every cycle but the one after entry, so no EIEOS is sent in
  Recovery. The old check counted TS only after a first EIEOS and never
  started.

Survivors left:

- ``consensus_arbiter.sv:131``, the arbiter's own reset of groups 1 and 3.
  Width, reversal and lane set of those links are also cleared by their
  LTSSM's reset one edge later, which still meets cycle *t* + 3, and the
  slot enables and ``link_used`` differ only while that LTSSM is itself in
  reset, where they reach no port.
  What remains is the steering of positions 2 and 3 (6 and 7): a map that
  differs from the identity only there is kept through the reset and not
  applied again. That shows only in ``sts_cfg_pending`` while ``cfg_valid``
  is low, or for one cycle after it rises, and the interface gives neither
  the steering in force after a reset nor a pending state while
  ``cfg_valid`` is low.
- ``consensus_arbiter.sv:651``, the freshness flag of lane 0. It differs only
  for a lane that already holds a TS1 with the link number when
  Config.Linkwidth.Start is entered from Recovery.RcvrCfg. Every lane of the
  set then holds a TS2, and every other candidate has had its transmitter in
  electrical idle since the last Linkwidth.Accept, so a far end that idles
  those lanes, as the partner model does, has restarted their counts.

One result of the new EIEOS check is left open in the specification. After
Recovery.Equalization at Gen5 the tile starts a TS1 in the cycle in which it
enters Recovery.RcvrLock, and the EIEOS follows that TS1 (``pipe_tx`` cycles
6934 and 6938 of the ``workload`` run). Which state a set started in that
cycle belongs to is not specified, so the bench judges the first set that
starts a cycle later.

The bench's ten runs take 18.5 s of processor time together under signoff's
bench check.
