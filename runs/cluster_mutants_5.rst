Cluster mutants, crossing rules as an own check
===============================================

Mutants 108 and 8 survived ``cluster_mutants_4`` because no port shows them
in a simulation without delays. Both break a rule of the crossings between
``hclk`` and ``pclk`` (*Brezice-LTSSM plan*, Crossings):

- a held word does not change from its request toggle until the
  acknowledge has come back to the sender;
- while a domain is in reset and the echo does not yet show its receivers
  stopped, no source of that domain changes (request and acknowledge
  toggles, held words and event toggles).

These rules need the slices' and the prescaler's internal state, so they
cannot live in the sign-off bench, which may not reach inside ``dut``. The
mutant runs of sign-off also simulate a flattened netlist, in which those
names are gone. The rules are therefore an own check, ``make
crossing-check``. The module ``crossing_rules`` is bound into
``brezice_cluster`` and samples every source on the falling edges of its
clock. The cluster testbench is built unchanged around it with Verilator,
the ASAP7 kit's cell models and all seven runs of the bench. A run passes
only with the bench's own pass line and no broken rule. The check also
fails when no transfer completes in a run, or when no run holds the
sources of one side in reset before the echo.

An acknowledge is counted from the sender's synchronized copy, not from the
sender's last-seen flop, so a fault in that flop (mutant 108) cannot hide
the open request from the check.

Results
-------

The unmodified RTL at commit 8389a37 passes every run::

   crossing_check: workload pass, 11059 transfers, 0 pclk and 0 hclk cycles in reset before the echo
   crossing_check: registers pass, 9850 transfers, 4 pclk and 0 hclk cycles in reset before the echo
   crossing_check: irq pass, 12550 transfers, 0 pclk and 0 hclk cycles in reset before the echo
   crossing_check: bifurcation pass, 15329 transfers, 0 pclk and 0 hclk cycles in reset before the echo
   crossing_check: reset_hclk pass, 9286 transfers, 5 pclk and 4 hclk cycles in reset before the echo
   crossing_check: reset_pclk pass, 10769 transfers, 4 pclk and 0 hclk cycles in reset before the echo
   crossing_check: training pass, 16574 transfers, 0 pclk and 0 hclk cycles in reset before the echo
   crossing_check: PASS

Mutant 108 inverts ``status_ack_seen`` in slice 5 of the flattened netlist.
The slices are one instance array without a parameter, so the bad input
``status_ack_inverted`` inverts it in every slice, and ``make
crossing-cases`` requires slice 5 among the failures. Every run fails while
the bench passes. The first line for slice 5::

   CROSSING FAIL workload t=42000: slice 5 status: held word 000000000000000 changed to 000000000000001 with 2 requests unacknowledged

Mutant 8 clears the prescaler's acknowledge toggle as soon as ``p_rst``
rises, without waiting for ``p_rst_echo``. The bad input
``prescaler_clear_early`` fails the ``reset_hclk`` run alone::

   CROSSING FAIL reset_hclk t=7894000: prescaler acknowledge changed from 1 to 0 in pclk reset before the echo

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off draw (``cluster_mutants_4``)
     - own crossing check
   * - 108, ``u_slice[5].status_ack_seen`` inverted
     - survivor
     - caught in 7 of 7 runs (every slice inverted)
   * - 8, ``p_rst_echo_n`` stuck at 0 in ``p_src_clr`` of the prescaler
     - survivor
     - caught in 1 of 7 runs (``reset_hclk``)

The sign-off draw still counts both as survivors, 29 of 30 caught in the
draw of all modules (bar 26) and 19 of 20 in the control draw (bar 14).
The draw was not run again, since the RTL, the bench and its models are
unchanged since ``cluster_mutants_4``. Its crossings check passes on
structure only, with the note "Gray coding, pulse widths and the data's
stability are left to the bench". The own check covers the data's
stability, and it catches both survivors.

Limits
------

Mutant 8 is caught only where ``prst_n`` falls while the prescaler's
acknowledge toggle is 1, which happens in the ``reset_hclk`` run when both
resets are asserted together. In ``reset_pclk`` the toggle is 0 as the
reset starts, so the early clear changes nothing there. A change to the
number of prescaler transfers before a reset can move that toggle to 0 and
let the mutant through. The check runs on the RTL without delays and with
one seed (``+verilator+seed+1``). It does not check the routed netlist.

``make crossing-check crossing-cases`` took between 5 min 2 s and 6 min
21 s of wall time in three runs at two jobs on a loaded machine. Each of the
three Verilator builds takes about 2 min (26 s to Verilate, about 90 s of
C++ at ``-O1``), and its seven runs about 28 s.
