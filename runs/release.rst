Closure of the last classes and release 1.0
===========================================

This record covers the two layouts that closed the last open classes of
the top (electrical and the own flat-timing check) and the release run.
The engine is unchanged since its final layout (commit 06bd308).

Layout I: engine input drivers at the spine's foot (commit f077689, first form)
--------------------------------------------------------------------------------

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

To be filled from the release run.
