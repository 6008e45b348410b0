Release 1.1: engine feed, placement margin, CI time and scripts
===============================================================

Release 1.0 is top layout J and main carried top layout K. This record
covers the changes that took main to top layout L, which release 1.1
carries: the slew into the outer south-row engines, the margin of a
second placement, the time of CI and the flow's repeated scripts. The
surviving mutants have their own record (``mutants_survivors.rst``). The
engine partition is unchanged: rebuilt from the new scripts it equals its
former build file for file. The flow's figures are from
``build/jpe_top/*_summary.txt`` and the stage logs, sign-off figures from
each run's ``report.json``.

Slew into the outer south-row engines
-------------------------------------

The whole run of layout K (commit fa3ff7a) passed with a margin of 1%:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
           slew/func/SS: 0 pins over; worst g_engine[7].u_engine/in_last 0.3165 ns (at most 0.3199)

Diagnosis. Each of the 542 input nets of engines 6 and 7 runs 186 um on
M7 over a middle-row engine from an inverter at the spine's foot, which
is already the largest size, and placement keeps repairs off these nets.
In sign-off's extraction of layout K the net into engine 7's ``in_last``
has 54.2 fF, of which 44.0 fF is coupling to its neighbours at the least
M7 spacing and 10.2 fF to ground, and 2.95 kOhm. The extraction rules
give M7 one width only, so a wider wire would gain no resistance in
sign-off, while the coupling falls from about 0.11 to 0.04 fF/um a side
between 0.032 and 0.096 um of spacing.

First attempt, not kept: the nets on M8 and M9, whose wire has about 0.7
times the resistance of M7's. The router's own layer range for single
nets (in ``tools/``) was set to M8 and M9 for the held nets and M2 to M7
for every other. Global routing left every held net on M7 and below: the
bump grid's 2.0 um straps, 3.125 um apart on both layers, leave M8 and M9
17,996 and 16,959 of their tracks against M7's 3,420,713, and no held net
found a route there. With the wider layer range the repair after global
routing also ended at -79.4 ps where layout K had +0.6 ps, so the change
was dropped.

Fix (commit bf4a708). The global-route stage gives the held nets a
non-default rule of three times the M7 spacing (0.096 um, two tracks a
net). The 271 nets of an engine then take about 35 um of M7 over the
middle-row engine, beside pins spread over 29 um. Global route overflow
after repair fell from 16 tracks to 2 on layout K's placement and is 3 on
layout L, none beyond the real tracks.

The own check ``make engine-input-slew`` reads the layout and extracted
wires of a top sign-off run at each corner and holds every engine input to
90% of its limit in the engine's timing view. It fails on layout K at all
three corners, as it must:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst engine input (ns, share of limit)
     - SS
     - TT
     - FF
   * - Layout K, whole run's parasitics (``in_last`` of engine 7)
     - 0.3166 (99.0%)
     - 0.3043 (95.1%)
     - 0.2980 (93.2%)
   * - Layout K's placement with the spaced nets, ``--only slack,electrical``
     - 0.2415 (75.5%)
     - 0.2294 (71.7%)
     - 0.2233 (69.8%)
   * - Layout L, ``--only slack,electrical``
     - 0.2437 (76.2%)
     - 0.2328 (72.8%)
     - 0.2281 (71.3%)

On layout K's placement the net into ``in_last`` of engine 7 read 32.5 fF
(7.1 fF coupling, 25.4 fF to ground) and 3.47 kOhm. The worst pin of
layout L is ``in_bytes[0]`` of engine 6, and both runs passed electrical
and slack.

Placement margin from one placement to the next
-----------------------------------------------

A probe of layout K's scripts at placement density 0.56 read -0.0 ps at SS
before and after the ECO stage, where layout K (0.55) read +13.7 ps. The
worst path groups of the two routed tops before the ECO stage, timed at SS
on the flow's extraction, with the worst slack of each:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - Density 0.55 (ps)
     - Density 0.56 (ps)
   * - ``u_broadcast`` to ``scan_lockup_engine_31`` (scan crossing)
     - over 27
     - 0.0, the latch borrows
   * - ``u_row_pack.read_select`` to ``m_axis_tdata``
     - 15.7
     - 10.9
   * - ``m_axis_tready`` to ``u_row_pack``
     - 12.4
     - 13.3

What moved is the scan crossing into engine 7. Each of its chains ends on
a flop in the horizontal spine, and its lockup latch stands beside the
engine's pin 186 um below, across the middle-row engine. Repair buffered
that net down the channel between the west and middle columns at places
that followed the placement (density 0.55: three buffers at y 220 to
359 um; 0.56: five at y 188 to 364 um). The latch opens half a period
after the flop launches, and its leaf of the tree comes 65 to 77 ps before
the flop's on the extracted wires.

Fixes:

* Placement (commit 4e1a2de) puts four buffers on each such crossing and
  keeps them and their nets: one beside the flop and three BUFx12f in the
  channel, at the spine's foot, halfway down and in the row channel.
  Four BUFx4 58 um apart and then three BUFx6f 88 um apart were tried
  first: the first left the latch borrowing 21.4 ps at placement, the
  second 12.5 ps on the routed top.
* The ECO stage (commit 37ce63c) reads each held crossing's
  slack and that of its latch's own path into the engine on the extracted
  wires, and puts BUFx2 cells on the latch's clock pin until the crossing
  has 30 ps while the latch's path keeps 30 ps. The tree stage cannot do
  this: its placement estimates read the gap between the two leaves as
  16 to 24 ps.
* The density is ``TOP_PLACE_DENSITY`` in ``flow/top/top.mk``, so that
  the second placement runs on the same scripts.

The two placements on the final scripts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure at SS
     - Density 0.55 (layout L)
     - Density 0.56
   * - Placement, ideal clocks (ps)
     - +18.9
     - +27.1
   * - Global route, after repair (ps)
     - +10.2
     - -0.0 (a latch borrowing)
   * - Routed, before the ECO stage (ps)
     - +15.7
     - +4.0
   * - After the ECO stage (ps)
     - +15.7
     - +6.7
   * - Hold at FF after the ECO stage (ps)
     - 8.6
     - 9.1
   * - Latch clock delay buffers
     - 0
     - 3
   * - Top cells
     - 42,330
     - 44,079

Both placements meet setup after the ECO stage. They do not come within a
few picoseconds of each other: before the ECO stage the density 0.56 run
is limited by the scan crossings (4.0 and 5.0 ps), and after it by the
output stage's selects, ``u_row_pack.read_select[1]`` to
``m_axis_tdata[42]`` at 7.9 ps against 15.7 ps at 0.55. The select flops
stand within 4 um of the same places in both runs (the placer puts them
over their pins at the foot of the vertical spine); the difference lies in
the repair's buffers and sizes on their fanout, which no region holds.

CI time
-------

A clean clone of commit 48e3d8c passed ``.ci/run`` in 3,351 s, of which
the top's layout gates took 2,580 s. In that part the checks of
unconstrained endpoints and of constraints that match nothing ran the
sign-off command's audit on the routed top's extracted wires in each mode:
17 minutes in the functional mode, 17 in BIST beside it and 16 in shift
after it. The engine's took 21 minutes. The command's early run makes the
same audit with ideal clocks and no parasitics; on layout K's final DEF it
read the same figures as the routed run (76,575 timed endpoints, 25
exceptions, 2,588 excepted endpoints) in 513 s on a loaded machine. The
mutants took 1,212 s of the bench part.

Fix (commit 92cf3a5). CI runs the early check on each level's final DEF,
so an unconstrained endpoint or a constraint that matches nothing fails it
as before, and the routed layout gates keep macros, grid, routing and
slack. The mutants run only in each level's whole sign-off run, and CI
keeps the bench and its coverage.

Result. A clean clone of commit b574e73 on an otherwise idle machine
passed ``.ci/run`` in 1,937 s (32 minutes), and built layout L and the
engine file for file but the GDS files' date records. Its parts:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - 48e3d8c (s)
     - b574e73 (s)
     - Lane
   * - Engine flow
     - 204
     - 210
     - flow
   * - Top placement and targets
     - 73
     - 83
     - flow
   * - Top flow
     - 494
     - 556
     - flow
   * - Top layout gates
     - 2,580
     - 1,088
     - flow
   * - Bench (with mutants at 48e3d8c)
     - 1,213
     - 149
     - check
   * - Engine early check (placed, then final)
     - 248
     - 279
     - check
   * - Engine layout gates
     - 1,284
     - 590
     - check
   * - Top early check (placed, then final)
     - 378
     - 520
     - check
   * - Equivalence and quick own checks
     - 42
     - 38
     - check
   * - Total
     - 3,351
     - 1,937
     -

The flow lane now sets the total: 949 s to build both levels and 1,088 s
for the top's gates, of which the routing check took 1,084 s. That check
runs the router's own rule check over the routed top in eight strips, one
after another, and no setting of the project's shortens it.

Scripts
-------

The ECO stage repeated the final stage's scan-wire measurement. A
``duplicates`` scan of ``flow/`` and ``checks/`` found four more pieces of
logic written two to five times, and each is now one procedure (commit
2a47951): ``scan_wire_share`` (``flow/common/scan_wire.tcl``), the router
report count (``flow/common/router_report.tcl``), the scan twin swap and
chain output net (``flow/common/scan_swap.tcl``), the cell count and area
sums (``cell_census`` in ``flow/common/summary.tcl``) and the hand-off
views' port comparison (``flow/handoff/ports.tcl``). The engine rebuilt
from these scripts equals its former build file for file, and so does the
top's scan database. The pairs that stay are stage headers (reading a
database, the corners and the constraints), the plain command sequences of
the two levels' tree, route and fill stages, and the port lists of the
own checks' testbenches, which tie different ports.

Release runs
------------

Release 1.1 was built by ``make signoff`` from a clean clone of commit
b574e73 with an empty ``build/``. Its flows gave the work tree's layouts
file for file. The sign-off command compares the locked limits only from a
checkout beside them, so the runs were continued from a second clone of the
same commit with that ``build/``, where every flow stage was up to date.
``make signoff`` ran the engine's whole run there and was then stopped, and
its other parts were run one by one, since the top's whole run took 70
minutes and the command writes a record only in a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Run
     - Verdict and figures
     - Time
   * - Engine whole run (``make signoff``), b574e73
     - SIGNOFF PASS, 29 checks; setup +23.5 ps, hold +7.2 ps; mutants 28
       of 30 and 17 of 20
     - 17 minutes
   * - ``signoff run signoff/jpe_top.toml --record``, b574e73
     - SIGNOFF PASS, 29 checks; setup +23.6 ps, hold +8.3 ps; IR 1.45%
       and 1.62%; 342.3 mW; mutants 26 of 30 and 17 of 20; DRC on 434
       windows
     - 4,201 s
   * - ``make equiv own-checks``
     - every check passes; flat timing +18.5 ps at SS; IR sum 1.62% and
       1.82%; engine inputs' slew 76.2%, 72.8% and 71.3% of the limit
     - 16 minutes
   * - ``signoff run signoff/jpe_engine.toml --release``, 65aa073
     - SIGNOFF PASS, 29 checks
     - 973 s
   * - ``signoff run signoff/jpe_top.toml --release``, 65aa073
     - SIGNOFF PASS, 30 checks, the record compared
     - 3,973 s
   * - ``make handoff``
     - all 32 view checks pass
     - 253 s

Commit 65aa073 adds only the record that the top's run wrote to
``runs/signoff.csv``. The engine's files are those of release 1.0, so its
record of that release stands and no engine record run was made.
