Cluster mutants, first draw
===========================

``signoff run signoff/brezice_cluster.toml --only mutants -j 4`` ran the
cluster bench's six runs against 50 mutants drawn over all modules, on the
RTL of commit 144dd8a. It took 23 minutes on four cores.

::

   FAIL  mutants      1 of 2 items passed, 1376 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passed (at least 14 of 20). Survivors of the draw over all
modules include these, as signoff printed them:

- ``ltssm_bank.sv:154`` equalization acknowledge latch stuck at 1: the
  bench's PHY acknowledges every lane in the same cycle.
- ``clock_mux.sv:16`` ``test_mode`` inverted at a mux pin: no run uses test
  mode.
- ``ltssm.sv:763`` the reversal set operation stuck in reset.
- ``ltssm.sv:351`` a constant bit of the common-rate choice: every partner
  supports Gen5.
- ``consensus_arbiter.sv:130`` one group's local reset stuck at 0: the reset
  runs do not check every tile's outputs.

Each survivor is answered with a better test in the cluster bench; the RTL
is not changed for a mutant. The run is repeated once those tests are in.
