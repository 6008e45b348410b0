Engine sign-off
===============

The engine's whole sign-off run on its final layout, with the RTL of commit
c9db9e5, ended in SIGNOFF FAIL (``build/signoff/jpe_engine/report.json``).
Two checks are open on real figures, and six fail only because their rows
in ``signoff/pending`` no longer cover any failure and must be removed.
With those rows removed the verdict would be SIGNOFF OPEN, not PASS.

The two open items are these::

    mutants  fail all 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    rtl      fail registers 81 of 6124 registers' next states differ from the RTL:
             u_result_buf.column_null[0][0], u_result_buf.column_null[0][1], ... and 76 more

The stale rows are those of the bench, coverage, gatesim, power, IR and
record checks, each reported as::

    fail pending/* nothing fails under the pending row jpe_engine:bench: remove the row

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Earlier layout (``build/jpe_engine/logs/signoff_full.log``)
     - Final layout
   * - Verdict
     - FAIL, 20 checks pass, 8 fail
     - FAIL, 6 stale pending rows, 2 open
   * - Bench, 10 runs
     - 1 pass
     - 10 pass, 1,000 beats per 1,000 cycles
   * - Coverage, lines and branches
     - not measured
     - 100% and 100%
   * - Gate-level runs
     - 0 of 20
     - 20 of 20
   * - Registers against the RTL
     - 88 of 6,093 differ
     - 81 of 6,124 differ
   * - Setup slack at SS
     - +20.2 ps
     - +23.3 ps
   * - Hold slack at FF
     - +7.3 ps
     - +7.4 ps
   * - Clock skew
     - --
     - 11.5 ps
   * - Static IR drop, VDD and VSS
     - not measured
     - 0.276% and 0.241% (limit 0.4%)
   * - Power on the workload at TT
     - not measured
     - 23.6 mW
   * - DRC violations
     - 0
     - 0
   * - Placed cells
     - 36,017
     - 35,533

The equivalence, crossings, structure, placement, macros, grid, routing,
DRC, LVS, corners, parasitics, slack, clocks, electrical and constraint
checks pass. The figures were recorded in ``runs/signoff.csv``.

What failed or was not checked
------------------------------

* The 81 registers whose next states differ from the RTL were then
  explained. Yosys with slang stores ``column_null[s][c]`` of the result
  buffer at bit 7-c of an 8-bit word, the standard's order for an unpacked
  array, and the register check names bit i of that word
  ``column_null[s][i]``, the netlist's name of column i, so it pairs
  mismatched registers. Exactly those 81 registers differ under that
  pairing. A next-state proof with the reader's own order shows all 1,218
  registers of the result buffer equal to the synthesized netlist, alone
  and inside the engine, and the project's equivalence check proves the
  whole final netlist equal to the RTL (20 s). The item stays in
  ``signoff/pending`` as a fault of the check, with that evidence.
* The six stale pending rows were removed after this run.
* The bench then gained tests (commit 24efc9b), and the mutants check run
  alone on the engine (``--only lock,design,bench,mutants``) caught 27 of
  30 and 16 of 20 in control logic, which passes both bars.
* A second whole run on the same layout with the new bench and the pending
  list renewed ended in SIGNOFF OPEN: 27 checks pass, including mutants,
  gate-level runs (20 of 20), IR, DRC and LVS, and only the register item
  stays open on its listed row (35 minutes on six cores)::

      SIGNOFF OPEN jpe_engine (not signed off): 27 passed; open: rtl
* The IR drop and the power are estimates, because the macros' power is
  only what their Liberty and the added 0.25 mW of the program macro state.
  The activity comes from a run without cell delays, so glitch power is
  left out.
* Paths through the macros rest on their typical-only timing views, so the
  slacks that touch them are estimates.
* DRC ran on 44 of the die's 216 windows.
