Closure of the last classes and release 1.0
===========================================

This record covers the two layouts that closed the last open classes of
the top (electrical and the own flat-timing check) and the release run.
The engine is unchanged since its final layout (commit 06bd308).

Layout I: engine input drivers at the spine's foot (commit f077689, first form)
-------------------------------------------------------------------------------

Failing lines of the top's whole run on layout H (commit 80b6e41):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 3 pins over; worst g_engine[6].u_engine/in_data[170] 0.3367 ns (at most 0.3199)

Diagnosis. The 542 inputs of the two outer south-row engines cross a
middle-row engine on M7 and are held unbuffered by placement. Timing
layout H in the layout tool with sign-off's SPEF and with the flow's own
gives the same wire capacitance (54.1 and 52.1 fF on ``in_data[170]``) and
the same total resistance (3.22 kOhm), but sign-off's network has the
resistance in a few large segments (one of 2,156 Ohm) where the flow's has
72 segments of 49 Ohm, so sign-off reads 1.3 to 1.5 times the flow's slew
(336.7 against 230.7 ps on ``in_data[170]``). Setting the kit's via
resistances before the flow's extraction left its SPEF unchanged, so the
flow cannot see the difference; the cure has to be a shorter wire. The
inverters that drive these nets stood beside their flops in the middle of
the spine, at y 374 to 379 um, and up to 30 um east or west of their pins
(wires of 205 to 237 um). The M7 width table allows 32 nm and then 160 nm
only, and the deck forbids even multiples of the minimum, so a wider wire
would take about four tracks a net over the middle-row engines.

Fix. Placement stands each held net's inverter at the foot of the spine
(y 357.48 um, 2 um over the middle-row engine's halo) within 1 um of its
pin's x, in three rows for each engine (``flow/top/place.tcl``). The wire
then runs about 186 um straight down.

Result (``signoff run --only electrical,slack`` on layout I): every
engine input passes; the worst flow-extracted slew of these nets fell from
230.7 to 192.0 ps. One new miss appeared: the scan chain had joined
``u_broadcast.engine_data[1792]``'s output, which was still a held net, to
``u_collect.slot_data[741]/SI`` 200 um away, and that held branch read
0.6041 ns. Setup at sign-off was -6.8 ps from ``s_axis_tdata[5]`` and flat
timing -8.8 ps at SS on the same path.

Layout J: only the inverter-to-engine nets held, ports held to the flat reference (commits f077689, 2cf446e)
------------------------------------------------------------------------------------------------------------

Fixes:

* Only the net from each inverter to its engine pin is held; the net from
  the flop to its inverter may be buffered, and so may a scan branch that
  joins it (542 held nets, was 1,084).
* Flat timing on layout I: the path from ``s_axis_tdata[5]`` met setup by
  5.3 ps in the top's own timing and missed by 8.8 ps in the flat check.
  The top's port budgets count from the top register nearest the top's
  mean clock arrival, u_collect.result_data[335] at 571.9 ps late; the
  flat check's count from the register nearest the mean over both levels,
  at 586.3 ps late, with both means at 548.2 ps. A new flow stage
  (``flow/top/flat_reference.tcl``) reads that flat reference register on
  the routed top and the final engine, and the ECO stage raises each
  core-clock setup budget of the ports by the difference for its session,
  so that its setup and its hold repair both keep it. The estimate of the
  flat mean from the engine views is gone from the ECO stage.

Figures of layout J (the flow's own timing, ``build/jpe_top/*_summary.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - Tree, after repair
     - 0.0
     - 8.0
     - 40,899
   * - Global route
     - -33.0
     - 3.8
     - 41,765
   * - Detailed route, extracted
     - -22.2
     - 8.4 (test mode -3.6)
     - 41,765
   * - ECO stage
     - +0.8
     - 7.0 (test mode 9.2)
     - 41,933

The ECO stage read the flat reference at 470.1 to 541.6 ps and the top's
at 449.4 to 518.1 ps, so it raised the input budgets by 24.5 ps and the
output budgets by 1.0 ps. On this layout the tree put the top's registers
about 25 ps before the engines' (own check ``port-skew``: worst 33.0 ps
from the flat mean against 35.7 ps, the trunk's top side), where layout H
had them level; the half-gap clock-pin delay of each engine does not hold
that balance from one placement to the next.

Sign-off on layout J (``signoff run --only electrical,slack``, 7.5 minutes):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 446 s
           fail pending/*: nothing fails under the pending row jpe_top:electrical: remove the row
   PASS  slack        66 of 66 items passed, 448 s
   figures: period_ns=0.714 setup_slack_ns=0.012987 hold_slack_ns=0.006166

The pending row was removed. Own checks on layout J: ``flat-timing``
passes in every mode and corner (func and bist at SS +0.4 ps, FF +113.1
ps; shift +407.9 and +525.8 ps); ``port-skew`` passes at SS and FF.

Weaknesses seen here:

* The setup margin before the ECO stage is no better than on layout H
  (-22.2 ps after the detailed route, against -0.7 ps on layout I and
  +11.6 ps on H); moving 542 inverters changed the tree and the output
  stage's paths, and the ECO stage carries the difference.
* The ECO stage's path search can trade one cell between two sizes until
  its step limit of 300 (seen on ``u_row_pack.entry_valid[1]`` on layout
  J, about five minutes a round); the layout is still correct, but the
  stage runs longer than it needs.
* Flat timing passes by 0.4 ps and port skew by 2.7 ps: both near their
  bars.

Release run
-----------

Release 1.0 is commit 9cc6e86. Its runs, in order, all at eight pinned
layout threads and with the sign-off command on every core:

1. A clean clone of commit a0e0ef0 with an empty ``build/``: ``make
   signoff SIGNOFF_FLAGS="--release --record"`` built both levels (engine
   flow 4 minutes, top synthesis and flow about 25), but the command took
   neither sign-off run (``SIGNOFF ERROR: CI and releases compare figures
   with the record; write it in a run of your own``), and the own checks
   then failed ``ir-sum`` for want of the whole runs' reports. The built
   top is layout J file for file (``6_final.def``, ``7_eco.def`` and
   ``7_eco.v`` equal the work tree's).
2. ``signoff run signoff/jpe_top.toml --record`` on that build (82
   minutes): 27 checks pass; levels failed, since that build had no run of
   the engine's own yet, and power counted the top alone (32.3 mW).
3. A second clone of a0e0ef0 whose ``build/`` is a link to the same build,
   where the lock check compares the locked limits (in the first clone's
   folder it had nothing to compare, N/A). ``make engine top``: every
   stage up to date. ``signoff run signoff/jpe_engine.toml --release``
   (18.6 minutes): SIGNOFF PASS, 29 checks, record included.
4. ``signoff run signoff/jpe_top.toml --only power,ir --record``: power
   341.6 mW at TT with each engine at the 38.67 mW of its own run; IR
   passes. The record (``runs/signoff.csv``) was committed as 9cc6e86 with
   the documents; a0e0ef0 to 9cc6e86 also brought the CI lanes and a
   Makefile comment, none of them an input of a layout.
5. At 9cc6e86 in the second clone, ``make engine top``: every stage up to
   date. ``signoff run signoff/jpe_top.toml --release`` (66.8 minutes):
   SIGNOFF PASS, 30 checks.
6. ``make equiv own-checks`` (4.5 minutes): every equivalence proof and
   every own check passes.
7. ``make handoff`` on the same build (4.9 minutes): all 32 view checks
   pass.

These are the parts of ``make signoff`` with the release bars, run one by
one because the command writes a record only in a run of its own.

.. code-block:: text

   SIGNOFF PASS jpe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  electrical   19 of 19 items passed
           slew/func/SS: 0 pins over; worst g_engine[7].u_engine/in_data[57] 0.2852 ns (at most 0.3198)
   PASS  slack        66 of 66 items passed
           setup/func/SS: 0.012987 ns (at least 0), u_collect.read_pointer[2]$_SDFFE_PP0P_/QN to u_row_pack.beat_data[159]$_DFFE_PP_/D
           hold/func/FF: 0.006166 ns (at least 0), m_axis_tready to u_row_pack.read_select[3]$_SDFFE_PP0P_/D
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4814 % (at most 2), 10.4 mV at hold16660 (289.197, 394.47)
           drop/VSS 1.6514 % (at most 2), 11.6 mV at clkbuf_0_clk (238.14, 394.74)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 434 of the die's 2166 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS jpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on the release build:

.. code-block:: text

   scan_shift_bad_top: zero-delay run with the kit's cell models, timing rests on the sign-off timing checks
   scan_shift_bad_top: 7 files in build/checks/bad/scan_shift_bad_top.f
   scan_shift_bad_top: simulation wall time 16 s, exit status 1
   scan_shift_bad_top: PASS, the check failed as expected: scan_shift_top: failing chains 13
   bist_bad_top: zero-delay run with the kit's cell models, timing rests on the sign-off timing checks
   bist_bad_top: 9 files in build/checks/bad/bist_bad_top.f
   bist_bad_top: simulation wall time 6 s, exit status 1
   bist_bad_top: PASS, the check failed as expected: bist_top: failing macros engine 5 macro 6
   flat_timing: PASS func_ss, setup 0.4 ps, hold 25.0 ps
   flat-timing: PASS
   design_figures: PASS cells of all levels      327133 = 8 x 35650 + 41933, +2.2% from 320,000; 8 engines would come nearest; 72 SRAMs
   ir_sum: PASS VDD, top 1.481% + engine 0.175% = 1.657%, limit 2.4%
   ir_sum: PASS VSS, top 1.651% + engine 0.193% = 1.845%, limit 2.4%
   ir_sum: PASS
   port-skew: PASS
   own-checks: all passed

The CI lanes were tried on a clean clone of a0e0ef0 with the new
``ci.mk``: ``.ci/run`` passed in 5,267 s while step 2 used most of the
machine (bench 1,270 s, top flow 1,696 s, the top's layout gates 3,248 s).
