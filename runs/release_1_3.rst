Release 1.3: full-layer revision with spare cells and a metal-programmable version
==================================================================================

Release 1.3 lays both levels out again from ``rtl/`` as it stands, with the
DECIMAL64 rounding of release 1.2 in the RTL, and adds what a later
metal-only change needs: groups of spare cells on both levels and a
version field that a change of metal and vias can set. Its outline, pin
shapes and pin order are release 1.2's. Flow figures come from each
stage's summary file, spare figures from ``flow/check/spares.tcl`` and
sign-off figures from each run's ``report.json``, all on the release build:
a clean clone of commit 80f88da with an empty ``build/``, brought to the
later commits by ``make``, which ran again only the stages whose inputs
changed (the runs table below gives them).

The RTL change
--------------

The IDCODE version field, also read in the ID register, now comes from
``rtl/lib/revision.sv`` (commit 4a73312), whose synthesis model keeps a
TIEHIx1 and a TIELOx1 for each bit. The field reads 4'h2, so the default
block reads 32'h24A5_0001. This is the release's only RTL change. The
testbench checks each IDCODE field through the TAP and the ID register
against the specification's 4'h2, which the bench holds itself. All 12
bench runs pass. With ``REVISION`` set to 4'h1 in a copy of the package,
the runs that read IDCODE fail on the version field alone:

.. code-block:: text

   tap:  ERROR IDCODE after trst_n: version field 1, expected 2
         ERROR IDCODE after five TMS ones: version field 1, expected 2
         BENCH FAIL ... tap failed with 2 errors
   ahb:  ERROR ID register: version field 1, expected 2
         BENCH FAIL ... ahb failed with 1 errors

In the top's final netlist the four chosen tie cells drive 2 to 4 loads
each and the other four drive nothing. ``make equiv`` proves the top
against a reference that takes the RTL model of the field.

Layout from the RTL
-------------------

The committed engine netlist of release 1.2, its patch and the start
manifests are removed, and the engine is synthesized from the RTL. The
first engine built so (commit 2c18356) moved 310 of its 366 pin shapes
along the south edge, because the pin placer follows the netlist. The
floorplan now places every pin from ``flow/engine/pins.txt``, a table
generated from release 1.2's routed engine, and release 1.3's engine
abstract equals release 1.2's byte for byte (SHA-256 ``42040204...``
in both manifests). The top's pin section equals release 1.2's, and the
hand-off abstracts of both levels (``jpe_top.lef`` and ``jpe_engine.lef``
of ``make handoff``) equal release 1.2's byte for byte, so both outlines
(engine 111.888 x 171.72 um, top L 371.088 x 567.0 um less the notch),
pin shapes and pin order are unchanged.

Spare cells
-----------

The specification, section Spare cells, derives the groups. On the
release build:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Engine
     - Top
   * - Groups and cells in a group
     - 29 of 19
     - 96 of 14
   * - Functional, spare and total cells, final
     - 34,791, 551 and 35,342
     - 44,329, 1,344 and 45,673
   * - Spare area, share of the functional cells' area, final
     - 79.1 um2, 1.50%
     - 149.8 um2, 2.16%
   * - Farthest register or clock gate from a complete group, final
     - 21.4 um
     - 22.2 um

The block holds 322,657 functional cells (8 x 34,791 + 44,329), 0.8%
over the planned 320,000, and 5,752 spare cells, 328,409 in all.

.. image:: engine_spares.png
   :width: 220px
   :alt: Engine placement with its 29 spare groups in red

.. image:: top_spares.png
   :width: 280px
   :alt: Top placement with its 96 spare groups in red and the revision cells in blue at the west edge

The pictures are ``make engine-spare-picture`` and ``make
top-spare-picture`` on the release build, reduced by
``runs/shrink_picture.py``. The top's groups follow every free row, also
in the west channel between the north and middle engines, where few
registers stand, because the cover is planned before placement.

``make spare-check-bad`` renames the spare flops of a copy of the placed
engine, and the check then fails with every group lacking a flop.

Margins against release 1.2
---------------------------

Sign-off figures of the record runs, against release 1.2's record
(``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Engine 1.2
     - Engine 1.3
     - Top 1.2
     - Top 1.3
   * - Setup slack at SS (ps)
     - +23.5
     - +16.9
     - +23.6
     - +19.2
   * - Hold slack at FF (ps)
     - +7.2
     - +6.8
     - +8.3
     - +8.3
   * - Power at TT on the peak run (mW)
     - 38.7
     - 38.5
     - 342.3
     - 341.2
   * - Static IR drop at peak load
     - 0.175% VDD, 0.193% VSS
     - 0.194% VDD, 0.174% VSS
     - 1.45% VDD, 1.62% VSS
     - 1.51% VDD, 1.87% VSS
   * - Wire length (um)
     - 304,197
     - 299,053
     - 861,824
     - 864,135
   * - Cell area (um2)
     - 5,307.5
     - 5,341.1
     - 6,838.8
     - 7,099.4

The engine's least setup slack fell by 6.6 ps. Its limiting path moved
from the cast stage (``stage3_digits`` to ``stage4_data``) to the window's
compare rotation into the path sequencer's row register
(``u_window.compare_rotate[1]`` to ``u_path_seq.a_rows[4]``). The engine
was placed afresh from a new synthesis, with 29 spare groups fixed ahead
of the placer and its pins held at release 1.2's shapes; the path was not
traced further, and +16.9 ps meets the bar. The top's least setup slack fell
by 4.4 ps. Its limit moved from ``m_axis_tready`` into
``u_row_pack.read_pointer`` (release 1.2) to the stream input
``s_axis_tdata[12]`` into ``u_stream_rx.beat_data[12]``. The top was placed
again, last with the two rows under the notch kept free for the IR drop, and
the stream inputs enter on that edge. The path was not traced further. Power
and wire moved by under 1% at both levels. The top's IR drop rose from 1.62%
to 1.87% on VSS, at the same root clock buffer near the notch's inner
corner, one row pair lower than before.

The flat check
--------------

The flat check times the top and all eight engines as one netlist. It took
its port budgets from the register nearest the mean clock arrival over
both levels, as the constraints do for each level alone. On release 1.2's
layout that register moved from engine 6
(``u_result_buf.column_value[1][3][23]``) to engine 2
(``u_path_seq.u_key_pattern.access_rotated[96]``) when the ECO removed
seven registers an engine: the registers nearest the mean lie 0.0001 to
0.001 ps apart, and the mean moved by 0.03 ps. The new reference shared
two fewer buffers of clock path with ``u_row_pack.read_select[5]``, so the
reconvergence credit fell from 36.5 to 24.3 ps and ``m_axis_tdata[175]``
lost 11.8 ps with its own arrival unchanged (757.3 ps).

The check now counts each port from a virtual copy of its clock whose
edge comes at a defined arrival, derived in the specification, section
Port timing reference. With figures derived on release 1.2's trees, on
the same layouts (least slack in ps, setup and hold):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mode and corner
     - Release 1.1's layout, old and new reference
     - Release 1.2's layout, old and new reference
   * - func and bist, SS
     - +18.5 / +16.7 (hold 25.4 / 25.4)
     - +6.7 / +11.3 (hold 25.4 / 25.4)
   * - func and bist, FF
     - +132.1 / +134.7 (hold 7.7 / 7.7)
     - +136.2 / +134.7 (hold 7.7 / 7.7)
   * - shift, SS
     - +446.1 / +446.1 (hold 22.7 / 25.4)
     - +446.1 / +446.1 (hold 23.0 / 25.4)

The least port-path slack is now the same on both layouts, +16.7 ps at SS
and +134.7 ps at FF on ``m_axis_tdata``; the +11.3 ps on release 1.2 is
the engine's own ``stage3_round`` path. The tightened-clock bad input
still fails (-202.7 ps at SS).

Release 1.3's trees arrive later at the core clock's registers, and with
release 1.2's figures the check failed on the first release layout (func
SS -50.9 ps, shift SS hold -2.2 ps at ``u_prog_cdc.hold_word[26]``). The
figures were derived again on release 1.3's trees. The check then missed
by 0.9 ps at func SS on ``m_axis_tdata[243]``, launched by
``u_row_pack.read_select[7]`` at a late clock arrival of 554.7 ps. The
constraints credit such a path with the clock path that its register
shares with the reference register, and the flat check does not. The top's
ECO stage raised the output budgets only by the amount that the
reference's early arrival lay above the figure (1.0 ps), and now raises
them by the amount that its late arrival does. After the IR change below
moved the TAP's registers, tck's insertion grew by about 30 ps and the
check missed hold at FF by 4.0 ps on ``tdi``, so every figure was derived
once more, on the final top (clk 525/325, scan_clk 475/290, hclk 180/110,
tck 205/125 ps at SS/FF). The ECO stage's output margin is then 37.0 ps
and changes no cell. On the release build:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode
     - Setup at SS and FF (ps)
     - Hold at SS and FF (ps)
   * - func, bist
     - +13.4 and +147.8
     - 23.9 and 6.7
   * - shift
     - +404.6 and +536.1
     - 23.9 and 6.7

IR drop at the top
------------------

The first top record run failed one item:

.. code-block:: text

   FAIL  ir   1 of 2 items passed
           fail drop/VSS: 2.0406 % (at most 2), 14.3 mV at clkbuf_0_clk (238.41, 394.74)

The worst cells all stood in the top row pair under the notch, at its
inner corner: the core clock's root buffer, the clock port's input buffer
and hold buffers. That row pair's rail reaches the grid from below only,
and it read 8 to 14 mV along the notch against 6 to 8.5 mV one row pair
lower. Release 1.2 had the same buffer in the same row at 11.4 mV (1.62%).
Placement now keeps cells out of those two rows, in the gaps between their
tap and end cells (commit f269bfd). An IR run alone on the new top gave
VSS 1.83% (12.8 mV, the root buffer one row pair lower) and VDD 1.35%. The
new placement cost the top flow some setup (+9.6 ps after the ECO stage,
against +16.1 ps) and 1,732 cells of repair.

Two placements
--------------

The top was placed a second time at a density of 0.56 on the release
scripts of commit f269bfd (``make top TOP_BUILD=build/jpe_top_d056
TOP_PLACE_DENSITY=0.56``, on the release engine), against the release's
0.55. Flow figures at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure
     - Density 0.55 (release)
     - Density 0.56
   * - Placement, ideal clocks (ps)
     - +6.0
     - +20.0
   * - Global route, after repair (ps)
     - +9.8
     - +0.7
   * - Routed, before the ECO stage (ps)
     - +9.6
     - +12.1
   * - After the ECO stage (ps)
     - +9.6
     - +11.8
   * - Hold at FF after the ECO stage (ps)
     - 8.3
     - 8.7
   * - Router violations
     - 0
     - 0
   * - Top cells
     - 45,673
     - 45,578

The two placements end 2.2 ps apart after the ECO stage, against 9.0 ps
in release 1.1 (+15.7 and +6.7). On the scripts of commit 5628ce7, before
the rows under the notch were kept free, they had ended 14.2 ps apart
(+16.1 and +1.9 ps), with the 0.56 run 6.0 ps short before its ECO stage.
Those earlier runs' limiting paths were not traced.

Release 1.2's nets_rerouted
---------------------------

Release 1.2's record gave 283 nets routed again in one place and
``nets_rerouted`` 445 in another. Its record now says which is which: 283
is the flow's count of nets that the ECO stage handed to the router, and
445 the sign-off figure of every net whose wires differ between start and
final, 114 new, 113 removed and 218 changed, from a comparison of the two
DEFs' NETS sections.

CI time
-------

On an idle machine, a clean clone of release 1.2's last commit bb7287a
passed ``.ci/run`` in 2,092 s (35 minutes), where release 1.2's record
gave 2,836 s beside a sign-off run. The flow lane sets the total: engine
flow 358 s, top placement and targets 87 s, top flow 625 s and the top's
layout gates 1,022 s. The top's layout gates, whose routing check runs the
router's rule check over the routed top in strips, take 17 minutes of the
35 alone, so CI stays over the aim of about 30 minutes until that check
is split or sampled. A release 1.3 commit was not timed on an idle
machine.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Result
     - Time
   * - ``make engine top`` from an empty ``build/`` at 80f88da
     - both levels to GDS and views; engine flow +13.7 ps
     - 869 s
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 80f88da, engine
     - SIGNOFF PASS, 28 checks, record written
     - 1,508 s
   * - ``make engine top`` at 5628ce7
     - only the top's flat-reference, ECO and GDS stages ran again
     - 4 minutes
   * - ``signoff run signoff/jpe_top.toml --record`` at 5628ce7
     - SIGNOFF FAIL: ir (VSS 2.04%); every other check passed, DRC
       included (4,039 s into the run); no record written
     - stopped after its last check
   * - ``make engine top`` at f269bfd
     - the top from placement on; top flow +9.6 ps, 0 router violations;
       results as in ``runs/release_1_3.sha256``
     - about 13 minutes
   * - ``signoff run signoff/jpe_top.toml --record`` at f269bfd
     - SIGNOFF PASS, 29 checks, record written
     - 4,200 s
   * - ``make equiv`` at 84d63e8 (the engine as released, an earlier top)
     - engine 24 s, top 11 s, both equivalent
     - 38 s
   * - ``make equiv`` at 4af66cb
     - engine 31 s, top 18 s, both equivalent
     - 55 s
   * - ``make own-checks`` at 4af66cb
     - every check passes
     - 627 s
   * - ``signoff run signoff/jpe_engine.toml --release`` at 4af66cb
     - SIGNOFF PASS, 29 checks, the record compared
     - 1,291 s
   * - ``signoff run signoff/jpe_top.toml --release`` at 4af66cb
     - SIGNOFF PASS, 30 checks, the record compared
     - 4,588 s
   * - ``make handoff`` at 4af66cb
     - all 32 view checks pass; both spare lists written; both abstracts
       equal release 1.2's
     - 350 s

What failed or went unchecked
-----------------------------

* ``make signoff`` was stopped after its engine run. Its top run, begun
  at 80f88da, was stopped when the flat check failed on the same build.
  The top record run at 5628ce7 failed the IR check (VSS 2.04%), and the
  top was placed again at f269bfd. The top's record and release runs are
  of that top. The engine's files are the same at every one of these
  commits.
* The first top release run was killed by the machine's out-of-memory
  killer after 7.6 minutes, when the early checks of both levels ran
  beside it, and was run again alone.
* Two project checks failed on the release build before their fixes and
  are fixed in the checks alone: the reset check read the ID register
  against the parameter's default, and the scan shift check counted the
  spare flops as scan flops on no chain.
* The 14.2 ps spread of the two placements on the scripts before the
  notch rows were kept free was not traced.
* No CI run of a release 1.3 commit was timed on an idle machine.
* The spare plan's review left findings open (``doc/design_review.rst``,
  R3-2, R3-4, R3-5, R3-9 to R3-11, R3-14, R3-15 and R3-18): the flow
  cannot map an ECO's cells onto spares yet, the spares' fault coverage
  and share of leakage are not measured, and hold fixes have only BUFx2.
* The mutant survivors: top 7, 9, 14 and 21 and control 92, 96 and 98;
  engine 7 and 11 and control 93, 97 and 104, the same mutations as release
  1.2's survivors (``runs/mutants_survivors.rst``), only engine 97 with a
  machine proof
