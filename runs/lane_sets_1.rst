Lanes joining and leaving a link's set
======================================

A lane's transmit command followed its link's command from whatever word
the link had reached in the cycle in which the arbiter changed the lane's
``active`` bit, and went to electrical idle in the cycle in which it was
cleared. The arbiter changes ``active`` on entry to Polling.Active, on
Config.Linkwidth.Start from Recovery.RcvrCfg, on Config.Linkwidth.Accept
and on entry to Detect.Quiet, at any word of the set in flight. Lanes thus
cut sets short and resumed them in the middle.

The tile top now registers ``active`` per lane in T1 and keeps a membership
bit that follows it only at the first word of an ordered set or Gen3+
block, at a Gen1/2 data word or at electrical idle (commit ce06847). A lane
that joins waits for the next set, and a lane that leaves sends the set in
flight to its end. The bit sits between T1 and T2 in the lane's own column,
so the long path from the LTSSM bank to the lanes is unchanged.

The tile bench gained a framing check on every lane in every run, and three
x8 to x4 to x8 round trips at Gen5 in the ``width`` run and at Gen1 in the
``gen12`` run (commit 915a56c). The number of runs stays at 12.

Before and after
----------------

The bench of 915a56c was run by ``signoff run --only bench`` on the RTL of
d6ec6e2 and of ce06847.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs failing
     - first lines
   * - d6ec6e2
     - width, gen12, x2, speed, upconfigure
     - see below
   * - ce06847
     - none (12 of 12 BENCH PASS)
     -

::

   BENCH FAIL cycle 11685 test width: lane 4: electrical idle after 1 of 4 words of the set or block that began with ff04002d/01
   BENCH FAIL cycle 9272 test width: lane 4: left electrical idle with 4545003e/00 at rate 4, not the first word of a set or block
   BENCH FAIL cycle 80495 test gen12: lane 4: electrical idle after 2 of 8 words of the set or block that began with 000000bc/01
   BENCH FAIL cycle 18408 test x2: lane 4: electrical idle after 3 of 4 words of the set or block that began with ff01021e/01
   BENCH FAIL cycle 13608 test speed: lane 0: electrical idle after 2 of 4 words of the set or block that began with ff00001e/01

The mended RTL first failed the bench's older check that every lane of a
link is in electrical idle from the seventh cycle of Detect.Quiet: in the
``x2`` and ``speed`` runs a Hot Reset TS1 chosen before the state change
still had words to send. The interface gives such a set to the state left,
so the check now excuses a lane only while it is inside a set that began
before, and still fails a new set or any word after the set's end.

The bench figures are unchanged (984 and 981 words per 1000 cycles,
latency 5). The ``width`` run grows from 32,411 to 40,812 cycles and the
``gen12`` run from 88,551 to 117,111, and all 12 runs take 9.0 s of
simulation against 10.0 s before.

Mutants
-------

CI at 4c3eb55 (``.ci/run`` from a fresh clone, empty HOME, 30 min 26 s
beside the tile's route) drew the tile's mutants on the new RTL and bench:
30 of 30 and 20 of 20 caught. The cluster's draw gave 29 of 30 and 19 of
20, with the same survivor that the own crossing check catches.

Not run
-------

The bench's ``QUIET_RATE_CYCLES`` check (Gen1 within 16 cycles of
Detect.Quiet) could fail after a Hot Reset that ends early in a Gen2 TS,
which leaves up to 28 cycles of words to send. No run reaches that case.
The gate-level runs of the new bench are part of ``tile_signoff_11``
(``make_signoff_2``).
