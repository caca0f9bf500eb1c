Cluster mutants, Gen1 SKP sets and a declined speed change
==========================================================

Three survivors of the control draw and one of the first draw were left by
``cluster_mutants_3``. Two of them now fail the bench, and two stay as
survivors because no port shows them.

Mutant 90 holds ``t3_skp1`` of lane 6 on tile 0 at 0, so a SKP symbol in
the upper half of a Gen1 word advances the transmit scrambler. Every Gen1
SKP set has such symbols, but no run kept that lane at Gen1 in L0 for the
4,720 cycles (590 data slots, one valid cycle in eight) before its first
SKP set. The irq run, with all 64 lanes at Gen1, now waits until every lane
has sent a SKP set and then eight data words that match the words taken at
``ll_tx``. The interface (link training, scrambling) has COM reseed the
LFSR and SKP leave it as it is, so the word after the set must descramble.

Mutant 106 changes how link 2 of tile 3 (link 14) keeps
``speed_declined_q``, and a change that the partner declined is asked for
again. The training run now gives link 14 a partner that advertises Gen5
through Configuration and drops to Gen1 as the link reaches L0. The tile
must leave L0 for the change, come back at Gen1 when the partner does not
set the speed-change bit, and stay at Gen1 through a recovery that the
partner then starts while advertising Gen5 again. A directed retrain
afterwards must bring the link to Gen5. On the mutant the link comes out of
the partner's recovery at Gen5::

   BENCH FAIL training t=10384000 cycle=10383: link 14 after the partner's recovery: link up 1, rate 4, expected L0 at Gen1
   BENCH FAIL training t=10397000 cycle=10397: link 14 after the declined speed change: read 2e4 = 00014209, expected 00010209 under mask ffffffff

and on mutant 90 the irq run fails at the first SKP set on lane 6::

   BENCH FAIL irq t=9924000 cycle=9923: slot 6 lane 6: sent 5fc8 k 00, expected 5cf7 k 00

``signoff run signoff/brezice_cluster.toml -j 3 --only bench,mutants`` with
the bench of commit 61b2b34::

   PASS  bench        15 of 15 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 982 s
           note: survivor 8 (all): rtl/timeout_prescaler.sv:106: u_reset_sync.p_rst_echo_n stuck at 0 in '!p_rst_echo_n', in the logic of u_timeout_prescaler.p_src_clr
           note: survivor 108 (control): rtl/reg_slice.sv:467: u_slice[5].status_ack_seen inverted

.. list-table::
   :header-rows: 1

   * - draw
     - cluster_mutants_3
     - this run
     - bar
   * - all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - control logic
     - 17 of 20
     - 19 of 20
     - 14

The irq run grows from 9 to 13 us of simulated time, under a second of
wall time. The training run keeps its length, since link 14 trains while
the other links wait.

Survivors
---------

Mutant 8 clears the prescaler's acknowledge toggle as soon as the ``pclk``
domain enters reset, without waiting for the echo. The cleared toggle
leaves the ``hclk`` synchronizer no earlier than the third ``hclk`` edge
after ``p_rst`` rises, and ``h_rx_rst`` already holds the receiver from that
edge, so the change is never taken as an acknowledge. Only an ``hclk``
slower than 500 MHz could let it through one cycle early, and the transfer
it would start is cleared by the receiver reset and sent again after the
release.

Mutant 108 lets slice 5 take the status acknowledge as arrived whenever the
synchronized acknowledge is steady, so the ``pclk`` side starts a snapshot
every second or third cycle without waiting for the ``hclk`` side. In
simulation the ``hclk`` copy then loads a whole held word that is newer
than the one its request announced. Reads stay within the 25 ns that the
interface allows, and every field comes from one snapshot. The fault is a
held word that changes while it crosses, which a simulation without delays
does not show, and the interface gives no lower bound on a snapshot's age
that a test could hold it to.
