Mutants base run
================

This record is open. The sign-off command's mutants check at the top level
cannot start, because its base run, with no mutant switched on, fails. The
check reads the RTL with Yosys, flattens it and simulates it in two states.
In that build the workload's document 0 comes back all null, while the same
RTL and bench pass all ten runs of the bench check. From
``build/signoff/jpe_top/report.json``::

    error run: with no mutant on, run test=workload of jpe_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL, after: [2484.00 ns] MISMATCH workload document 0 (row 0) column 0:
      expected 0000000000000047 null 0, got 0000000000000000 null 1

The symptom is the one that the bench's stream driver fault gave before
commit 918f5f9, but the bench in this run already has that fix.

What has been tried
-------------------

The first reading was that the flattened macro wrappers let the gated
macro clock race the flops that drive the macro. The macro wrappers and the
clock gate were therefore kept out of the mutants and simulated as written.
The base run failed in the same way (``build/integ/signoff_mut``), and the
check also reported that the design as read has no ``clock_gate`` instance
left to keep::

    fail keep/clock_gate: the design has 0 instances of this module
    error run: with no mutant on, run test=workload of jpe_tb does not pass on the RTL as Yosys reads it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Base run
     - Mutants scored
   * - Top, everything flattened
     - fails, document 0 all null
     - none
   * - Top, wrappers and clock gate kept
     - fails, document 0 all null
     - none
   * - Engine, in its own sign-off run
     - passes
     - 24 of 30 caught (80%, the bar is 85%)

The cause is not known yet. The top's mutant score, and with it the test of
whether the bench catches faults in the top logic, is missing until it is
found.

At the engine level the base run passes. Ten mutants survive there, among
them ``window_fill.partial`` held at 0 and ``path_seq.table_more`` held at
1, and they are listed in the engine's report for better tests.

What is not checked
-------------------

* No top mutant has been run, so the bench's power to catch faults in
  dispatch, collection, the registers, the crossings and the TAP is not
  measured.
* The engine's 80% is under the 85% bar and stands in ``signoff/pending``.
