Bench bring-up
==============

The first run of all ten bench runs on the RTL (``build/bench/logs/``,
bench of commit 5718385) passed only ``test=random``. The other nine failed
in the same way. The first document after each COMMIT came out as an
all-null row, and in ``test=directed`` the second document of
``directed_stream`` carried the first one's values and an extra row
followed::

    [2507.00 ns] MISMATCH workload document 0 (row 0): 8 of 8 columns wrong
    [5509.00 ns] workload: 256 rows checked, 255 matched, 1 errors
    BENCH FAIL
    [9302.00 ns] MISMATCH directed_stream document 1 (row 91): 2 of 8 columns wrong
    [9303.00 ns] MISMATCH row 92 came out with no document outstanding

The runs were first listed against the RTL, as a fault in the document
dealt right after COMMIT. The cause was in the bench. ``stream_documents``
is called right after tasks that wait on the fabric clock, and it could
return just before a core clock edge. The first beat, driven there, was
taken at that edge, while the handshake loop looked only at the next edge
and sent the beat again. The beat went into the window twice, so the
document read 32 bytes late and its row came out all null.

Commit 918f5f9 aligns the stream driver to a core clock edge before the
first beat. The sign-off command's bench check then passed all ten runs in
64 s, and the workload measured the throughput goal
(``build/integ/signoff_bench.log``)::

    PASS  bench        16 of 16 items passed, 64 s
            pass run/test=workload: BENCH PASS
            pass run/test=directed: BENCH PASS
    figures: bench_beats_per_kcycle=1000 ... bench_engines=8

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Before (rows matched)
     - After
   * - ``test=workload``
     - 255 of 256, fail
     - pass, 1,000 beats per 1,000 cycles
   * - ``test=random``
     - pass
     - pass
   * - ``test=directed``
     - 148 of 151, fail
     - pass
   * - ``test=ahb``
     - 255 of 256, fail
     - pass
   * - ``test=tap``
     - 30 of 32, fail
     - pass
   * - ``test=bist_traffic``
     - 255 of 256, fail
     - pass
   * - ``test=reset_core``
     - 250 of 251, fail
     - pass
   * - ``test=reset_fabric``
     - 276 of 304, fail
     - pass
   * - ``test=reset_tap``
     - 255 of 256, fail
     - pass
   * - ``test=reset_all``
     - 46 of 48, fail
     - pass

The same fault had failed the bench, coverage, mutants, power and IR checks
of the engine's first whole sign-off run, which is why they stand in
``signoff/pending``. In the engine's later sign-off run the bench passes
with the same figures, and coverage reaches 100% of lines and branches at
the engine. At the top, coverage is 99.7% of lines and 96.5% of branches.

What is not checked
-------------------

* The bench looks only at the ports. Credit counts are not checked at all,
  and the cycles per level only by the level bound assertion in
  ``path_seq``.
* The BIST runs check the fail flags of passing memories only, because no
  memory fault can be injected.
* No run toggles ``scan_clk`` or ``test_mode``. Scan is covered by the
  project's scan shift check.
* Four top lines (``rtl/top/tap.sv`` lines 63, 64, 70 and 71) and 20
  branches are not covered.
