Cluster mutants, second draw
============================

The same draw as in ``cluster_mutants_1`` was run again with
``signoff run signoff/brezice_cluster.toml --only mutants -j 4`` after the
cluster bench gained a seventh run (``training``) and stronger reset and
workload checks. The RTL was that of commit 5d97676.

::

   PASS  mutants      2 of 2 items passed, 1103 s
     all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 80 % (at least 70), 16 of 20 caught

.. list-table::
   :header-rows: 1

   * - draw
     - first
     - second
     - bar
   * - all modules
     - 23 of 30
     - 29 of 30
     - 26
   * - control logic
     - 14 of 20
     - 16 of 20
     - 14

The one survivor of the first set is in ``timeout_prescaler`` (line 106): the
acknowledge toggle is cleared without waiting for the echoed reset. At a
``pclk`` reset the receiver is put in reset right after, and the
configuration is resent, so no port was found that shows it. That is a
reading of the crossing, not a proof, and it stays listed as a survivor.
Four survivors of the control draw were not worked on, because that bar
already passes.

The bench's seven runs take 30 s together under signoff's bench check.
