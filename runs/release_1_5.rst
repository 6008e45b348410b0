Release 1.5: the path list rebuilt after a core reset
=====================================================

Release 1.5 mends one fault of release 1.4's RTL at a core reset and lays
both levels out again from ``rtl/``, with the same outline, pins, spare
plan and revision cells. Flow figures come from each stage's summary file,
check figures from the check's log and sign-off figures from each run's
``report.json``, all on the release build: a clean clone of commit a06b5dc
with an empty ``build/``, brought to commit 736eb69 by ``make``, which ran
again only the top's stages from the flat reference on.

The fault and its test
----------------------

After ``rst_n`` the path table kept its step kinds, as the program memory
keeps its words, but the reset cleared the list of paths built from them,
and only a step write (word 7) started the rebuild. A reload of one word
from 0 to 6, which writes only the staging register, then committed a
program with no path. The bench's ``reset_core`` run shows it in a check of
its own (commit 823e8a7, "Program kept without a step" in
``tb/README.rst``): three rounds load the key case, hold ``rst_n`` for 16,
23 and 19 cycles, write one seeded word and commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of ``reset_core``
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - Rows of the three rounds after COMMIT
     - 24 of 24 all null, BENCH FAIL in both simulators
     - 24 of 24 give 11 and 22
   * - Whole run
     - 553 of 577 rows match
     - 577 of 577 rows match

The reset now starts the rebuild (commit cca2611), so the list is built
again from the kept kinds as the reset ends, and after BIST, which clears
the kinds, it comes out empty as before. No other state derived from the
program is cleared by ``rst_n``: ``prog_mem`` holds only the words,
``path_seq`` loads its walk registers from a step read for each document,
and the top's staging register is not reset. With the kinds unknown at
power-up, a four-state simulation holds the rebuild busy until the first
step write. ``paths_ready`` is then low, and no output sees it, since no
document is dealt before a COMMIT. ``reset-xprop`` passes on the RTL and on
the final netlists.

Layout
------

The engine synthesizes to 31,700 cells and 4,429.2 um2 (release 1.4:
31,167 and 4,381.9 um2). The one changed reset value moved the mapping of
the whole flattened engine, and the floorplan stopped:

.. code-block:: text

   Error: floorplan.tcl, 62 floorplan: the cells want a core 110.592 um wide,
   more than a grid step from the frozen 109.728 um

The outline is frozen, and the floorplan keeps it for a synthesis up to
two grid steps off (commit 36bf337). The starting utilization on it is
62.36% (release 1.4: 62.1%). The engine flow then closed at +22.3 ps setup
and +8.5 ps hold at FF with no router violation (release 1.4: +19.8 and
+7.3 ps).

On the top laid out on the new engine views, the flat check failed hold at
FF by 1.6 ps in every mode:

.. code-block:: text

   flat_timing: FAIL func_ff, setup 144.2 ps, hold -1.6 ps
   tdi -> u_tap.ir_shift[3]   clock at the register 160.9 ps, port figure 125.0 ps

The TAP inputs' budgets count from the register nearest the mean tck
arrival, 36 ps later at FF than the port figure from which the flat check
launches them, and the ECO stage held only the core clock's ports to the
fixed arrival. It now also holds ``tdi`` and ``tms`` against a virtual
clock at tck's fixed fast arrival (commit 736eb69). The stage's hold repair
read -74.0, -1.6 and +5.5 ps (SS, FF, test) before and +27.8, +9.5 and
+9.5 ps after; the SS figure is pessimistic, since the fixed fast arrival
stands in at both corners, and the 8 ns setup budget of the two inputs
covers the delay that it adds. The flat check then passed every mode and
corner.

Results against release 1.4
---------------------------

Sign-off figures of the record runs, against release 1.4's record:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Engine 1.4
     - Engine 1.5
     - Top 1.4
     - Top 1.5
   * - Setup slack at SS (ps)
     - +23.8
     - +26.3
     - +20.2
     - +23.0
   * - Hold slack (ps)
     - +7.9
     - +8.6
     - +3.3
     - +9.4
   * - Power at TT on the peak run (mW)
     - 38.6
     - 38.6
     - 341.4
     - 341.0
   * - Static IR drop at peak load
     - 0.196% VDD, 0.184% VSS
     - 0.225% VDD, 0.266% VSS
     - 1.57% VDD, 1.38% VSS
     - 1.59% VDD, 1.53% VSS
   * - Wire length (um)
     - 302,044
     - 304,361
     - 868,710
     - 867,982
   * - Cell area (um2)
     - 5,382.1
     - 5,484.7
     - 6,925.3
     - 6,900.0
   * - Synthesized cells
     - 31,158
     - 31,691
     - 30,559
     - 30,559

The bench's throughput figures are unchanged: 1,000 beats per 1,000
cycles in the workload and peak runs, and the peak window from 6,572.4 to
8,456.6 ns.

Project checks on the release build (commit 939fcea):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``design-figures``
     - 335,968 functional cells (8 x 36,745 + 42,008), 5.0% over the
       planned 320,000; 6,230 spare (8 x 609 + 1,358); SLVT 13.2%; engine
       62.4% at the floorplan; top chains of 1,827 to 1,828 flops, engine
       chains of 1,523 to 1,524
   * - ``flat-timing``
     - func and bist +20.6 ps at SS and +144.2 ps at FF, shift +313.9 and
       +471.7 ps; hold +27.5 ps at SS and +8.6 ps at FF
   * - ``port-skew``
     - every interface within its bar of the mean arrival, largest 21.6 ps
   * - ``engine-input-slew``
     - worst ``in_bytes[0]`` of engine 6, 79.7%, 76.7% and 75.3% of the
       limit at SS, TT and FF (release 1.4: 81.5% at SS)
   * - ``ir-sum``
     - VDD 1.82%, VSS 1.79%, limit 2.4% (top record run and engine
       release run)
   * - ``reset-xprop``, ``reset-reach``, ``scan-shift``, ``bist-gate``
       (97 tck cycles), ``round-gate`` (42 rows), ``mutant-proofs``
     - pass; ``reset-reach-bad``, ``scan-shift-bad``, ``bist-bad``,
       ``round-gate-bad`` and ``engine-input-slew-bad`` fail as they must
   * - ``make spare-check``, ``make handoff``
     - engine 29 groups, 1.61% and 22.1 um placed, 1.51% and 22.0 um
       final; top 97 groups, 2.30% and 21.9 um placed, 2.22% and 22.0 um
       final; 32 view checks pass; both hand-off abstracts equal release
       1.4's byte for byte
   * - ``make equiv``, ``make lint``
     - engine 30 s, top 14 s, both equivalent; lint passes

The engine's setup margin rose by 2.5 ps and the top's hold margin from
+3.3 to +9.4 ps on the fresh layouts. The engine's static IR drop rose to
0.225% and 0.266%, within its 0.4% share, and was not traced. The flat
check's shift setup slack fell from +369.9 to +313.9 ps at SS on a 10 ns
test clock. The engine synthesizes to 533 more cells than release 1.4's
for a change of one reset value, since the mapping of the flattened engine
moved as a whole, and places 1,454 more functional cells after repair.

.. image:: top_final_1_5.png
   :width: 280px
   :alt: Routed top of release 1.5

The picture is ``make top-picture`` on the release build, reduced by
``runs/shrink_picture.py``.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Result
     - Time
   * - ``make engine top`` in a work-tree clone with the mend, before its
       commit
     - engine floorplan stopped, two grid steps over the frozen width
     - 83 s
   * - ``make engine top`` in that clone with the floorplan change
     - both levels to GDS and views; engine flow +22.3 ps, top flow
       +19.8 ps
     - 510 s
   * - ``signoff run signoff/jpe_engine.toml`` in that clone
     - SIGNOFF PASS, 29 checks, the record compared
     - about 17 minutes
   * - ``make engine top`` from an empty ``build/`` at a06b5dc
     - the same engine and top files as that clone's, file for file
     - 760 s
   * - ``signoff run signoff/jpe_engine.toml --record`` at a06b5dc
     - SIGNOFF PASS, 28 checks, record written
     - 1,026 s
   * - own checks at a06b5dc
     - ``flat-timing`` failed hold at FF by 1.6 ps in every mode
     - 86 s
   * - ``make top`` at 736eb69
     - flat reference, ECO and GDS stages; flow +19.8 ps, hold +9.5 ps
     - 95 s
   * - ``signoff run signoff/jpe_top.toml --record`` at 736eb69
     - SIGNOFF PASS, 29 checks, record written
     - 2,935 s
   * - ``signoff run signoff/jpe_engine.toml --release`` at 939fcea
     - SIGNOFF PASS, 29 checks, the record compared
     - 933 s
   * - own checks at 939fcea, one by one, and ``make handoff``
     - every check passes
     - about 12 minutes
   * - ``signoff run signoff/jpe_top.toml --release`` at 939fcea
     - SIGNOFF PASS, 30 checks, the record compared
     - 2,844 s
   * - ``.ci/run`` on a clean clone of 1489a4f, nothing else running
     - all checks passed; its layouts equal the release build's, file for
       file
     - 1,506 s

What failed or went unchecked
-----------------------------

* The first top failed the flat check's hold at FF by 1.6 ps, on the TAP
  inputs, and was replaced by the top of commit 736eb69.
* The engine's synthesis grew by 533 cells and 47 um2 for one changed
  reset value. The change of mapping was not traced, and the floorplan now
  accepts a synthesis up to two grid steps off the frozen width.
* With unknown step kinds at power-up, a four-state simulation cannot end
  the path table's rebuild before the first step write. That it ends in
  silicon rests on the loop's bound (at most eight paths, each of three
  cycles), not on a simulation.
* The engine's rise in IR drop and the top's fall in shift setup slack
  were not traced.
* The IDCODE version reads 4'h2, as in releases 1.3 and 1.4.
* The spare plan's review findings R3-2, R3-4, R3-5, R3-9 to R3-11,
  R3-14, R3-15 and R3-18 stay open.
