Tile mutants, second draw
=========================

The same draw as in ``tile_mutants_1`` was run again by ``make ci`` from a
fresh checkout of commit 19a45a0 (``STEER_SOURCES`` = 4), after the tile
bench gained a tenth run (``clocks``) and new checks. The bench passes at
``STEER_SOURCES`` 8 and 4.

::

   PASS  mutants      2 of 2 items passed, 558 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - first
     - second
     - bar
   * - all modules
     - 23 of 30
     - 28 of 30
     - 26
   * - control logic
     - 12 of 20
     - 15 of 20
     - 14

New checks: transmit pacing in every state, not only in L0; the SKP request
in the cycle after the data slot that reaches its due point; an EIEOS after
exactly 32 TS at Gen3+ in Recovery; no width before Configuration. New
stimulus: a Gen3 link, a target-width change that must rerun Configuration,
a Hot Reset, a reset with four links up and a steering map naming one lane
twice, a muted partner lane in Recovery at Gen4, and the ``clocks`` run, in
which each test clock alone must reset only its own phase group while
``pclk`` is stopped.

Survivors left, each a weakness of the bench:

- ``ltssm.sv:611``, the EIEOS due flag of link 0: the period check passes on
  the mutant; the cause was not found.
- ``consensus_arbiter.sv:131``, the local resets of groups 1 and 3: the new
  configuration applied after the reset hides the stale state.
- ``lane_tx.sv:161`` and ``lane_rx.sv:236``: K symbols in symbol 1 of Gen1/2
  data, which the partner model does not send.
- ``lane_rx.sv:83``: a TS with a PAD link field starting in symbol 1 at
  Gen1/2, which the partner never sends in L0.
- ``consensus_arbiter.sv:651``, the freshness flag: no short test was found.
