BIST length in the bench
========================

The bench's ``tap`` run times the three BISTs that start with the block
idle against the march of the specification (interface specification,
section Running BIST: 2,560 ``clk`` cycles, with a few ``clk`` and ``tck``
cycles of crossings on each side). The check is commit c411abe, and
``tb/README.rst``, section BIST length, describes it. The RTL is unchanged,
so both levels' layouts are release 1.5's: the build used here is a clean
``make engine top`` of commit 9131b65 whose 15 results match
``runs/release_1_5.sha256`` file for file.

The bad input
-------------

The bad input is ``rtl/`` with the address assignment of the march
sequencer's element step removed (``mbist.sv``), so that the address is
not reloaded when an element ends. The first and fourth elements then
visit all 256 addresses, and the others touch address 0xFF or 0x00 alone,
so a cell that reads 0 where it should read 1 is found only at those two
addresses. On good memories every fail flag stays clear, and only the
length of BIST shows the fault at the ports.

Figures
-------

Each figure is the time from the ``tck`` edge that leaves Update-IR of
MBIST_RUN to the STATUS read named, in ``clk`` cycles at
``+period_ns=0.714``. The three idle BISTs of a run give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - Last read with BIST_BUSY = 1
     - First read with BIST_BUSY = 0
     - ``tap`` run
   * - ``rtl/`` at c411abe
     - 2,578.4
     - 2,581.9
     - BENCH PASS
   * - Address assignment removed
     - 792.6
     - 796.1
     - BENCH FAIL, lower bound (2,560), once per BIST
   * - Last element with a write as well, one element longer
     - 2,834.0
     - 2,837.5
     - BENCH FAIL, upper bound (2,695.0)

Verilator and the four-state simulator give the same figures and verdicts.
With the address assignment removed, the other eleven bench runs pass. On
``rtl/`` all twelve runs pass in Verilator in 8.8 s together, and the
sign-off command's bench and coverage checks (``--only bench,coverage``)
pass, with 99.7% of lines and 97.0% of branches.

The engine's BIST bench (``checks/bist_engine_tb.sv``) was also run on the
RTL in Verilator with the program macro model of the ``bist-bad`` check
(bit 200 of word 40 read as 0). ``rtl/`` flags macro 8 after 2,566 cycles.
With the address assignment removed, BIST ends after 781 cycles with no
flag set, so ``bist-bad`` would fail on a layout built from that RTL; it
runs on the final netlists in ``make own-checks``, not in CI, and it was
not run on such a layout.

Whole runs with the new bench
-----------------------------

``signoff run signoff/jpe_<level>.toml`` at commit c411abe, one level
after the other on that build, with no other run beside them. Both
levels' benches are ``tb/jpe_tb.sv``, so both runs' bench, gate-level,
coverage and mutant checks ran the new check. From each run's
``report.json`` and log:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Engine
     - Top
   * - Verdict
     - SIGNOFF PASS, 29 checks, the record compared, 667 s
     - SIGNOFF PASS, 30 checks, the record compared, 1,765 s
   * - Setup and hold slack
     - +26.3 ps, +8.6 ps
     - +23.0 ps, +9.4 ps
   * - Mutants caught
     - 29 of 30 (1 proved equivalent), 17 of 20 in control logic
     - 26 of 30, 17 of 20 in control logic
   * - Power at TT, IR drop
     - 38.6 mW, 0.266%
     - 341.0 mW, 1.59%

Every figure equals release 1.5's release runs, and the mutant draws and
survivors are release 1.5's. The check adds no mutant caught: the
sign-off command's draw holds no mutation of the march's address
reload.

Limits of the check
-------------------

* The lower bound has about 22 cycles to spare, so a march that is short by
  fewer cycles still passes.
* The upper bound allows 135 cycles (4 ``tck``, 16 ``clk`` and 4 ``hclk``
  cycles), of which the request's crossing needs far less, since the
  request rises on the ``tck`` edge itself.
* STATUS reads come about 3.5 ``clk`` cycles apart, and the figures would
  move by about a cycle under another ``+period_ns``.
* Only BISTs that start with the block idle are timed. The first BIST of
  ``tap`` and both of ``bist_traffic`` wait for traffic and are not.
* The bench cannot inject a memory fault, since it does not reach inside
  ``dut``. Fault flags are shown only by the own checks ``bist-bad`` on
  the final netlists.
