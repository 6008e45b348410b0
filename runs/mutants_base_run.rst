Mutants base run
================

The sign-off command's mutants check reads the RTL with Yosys, flattens it
and builds it in Verilator in two states. Its base run, with no mutant
switched on, failed at the top: the workload's document 0 came back all
null, while the same RTL passed every run of the bench check. From the
first run's ``report.json``::

    error run: with no mutant on, run test=workload of jpe_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL, after: [2484.00 ns] MISMATCH workload document 0 (row 0) column 0:
      expected 0000000000000047 null 0, got 0000000000000000 null 1

Cause
-----

The base run was rebuilt from its command files with a print on every
macro access, and compared with the hierarchical RTL build. The first
difference is the first program write: the RTL writes the step word
``00746e756f636361`` ("account") and the flattened build writes
``000000006f636361``. Only word 0 of the 256-bit staging register in
``prog_cdc`` arrived, so word 5, which holds the step kind, read 0 (END)
and every column of every document was null.

The line ``staging[32 * hold_index +: 32] <= hold_word`` is written out of
the flattening reader as a part-select whose base is negative for every
index but 0. Verilator reports ``SELRANGE`` on it and reads a select with
a negative base as all zeros, where the standard gives X only for the bits
out of range. An eight-line test shows the value at word 1 to 7 in a
four-state simulator and zeros in Verilator. The earlier reading, a race
between the macros' gated clocks and the flops that feed them, was wrong:
with that one line corrected in a copy of the flattened netlist, all ten
runs pass with the clock gates and macros flattened, so the three module
keeps were removed.

Fix
---

The staging write now compares the index once for each word (commit
39afab4). Yosys's equivalence check proves the old and new module equal
(583 of 583 points). The base run then passed, and the check drew its
mutants. Its first score, 22 of 30, led to new bench cases, and one of
them found a design fault: row credits were held while BIST was pending,
so with the output stalled the rows that engines held without a credit
never left and BIST never started (97 documents in, 65 rows out, watchdog).
Credits are now issued while BIST is pending (commit 24efc9b).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Base run
     - All mutants (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Top, old staging write
     - fails
     - none drawn
     - none drawn
   * - Top, staging fixed, old bench
     - passes
     - 22 of 30
     - --
   * - Top, new bench and credit fix
     - passes
     - 26 of 30
     - 16 of 20
   * - Engine, old bench
     - passes
     - 24 of 30
     - 16 of 20
   * - Engine, new bench
     - passes
     - 27 of 30 (one more proved equivalent)
     - 16 of 20

The top run took 14 to 17 minutes on six cores, the engine's 5 minutes.

Survivors
---------

The survivors that stand were judged by reading the RTL, not by proof:

* ``window_fill.bad_beat`` held at 0 in the beat count changes only a
  document that is already broken.
* ``bist_cdc.bist_ended`` set one core cycle late is seen only through
  STATUS across a clock crossing.
* A window lane's macro enable and the program memory's read enable held
  at 1 only add reads whose data no output uses. The check's set-aside
  analysis did not finish on them.
* ``path_table``'s reset value of step 41 matters only for a step that was
  never written, whose content the specification leaves undefined.
* ``key_pattern.access_bound[15]`` matters only for shifts below -7, which
  cannot occur.
* Four control mutants in ``path_seq`` at each level were not analysed,
  because the bar was met.

The top passes at exactly 26 of 30, with no margin.
