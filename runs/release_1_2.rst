Release 1.2: DECIMAL64 rounding as a functional ECO
===================================================

Release 1.2 changes one rule of the specification: a DECIMAL64 cast with
more digits after the point than the step's scale rounds half away from
zero, where release 1.1 gave null. The change was made as an ECO on
release 1.1's routed engine, and the top was timed again on the new
engine views with its own cells and wires untouched. The flow's figures
are from ``build/jpe_engine/9_eco_route_summary.txt``, the stage logs and
``make engine-eco-paths``, sign-off figures from each run's
``report.json``.

Specification, model and bench first
------------------------------------

The specification's section Extraction and casts, the reference model
and its cases were brought to the rule before the RTL (commit ea542dd).
The new case set ``directed_round`` holds 42 documents at scales 0, 1, 2,
3, 7, 12 and 18 and an INT64 column, among them every case that the
change names. Under the new rule ``limits``, ``random`` and
``directed_offsets`` change 17, 2 and 1 rows. On release 1.1's RTL the
bench failed as it must:

.. code-block:: text

   FAIL  bench   16 of 18 items passed
           test=directed: 60 of 256 rows differ (directed_round 42 of 42,
           limits 17, directed_offsets 1), every wrong column a null
           test=random: documents 29 and 88, column 1, null

The directed count comes from a copy of the bench with its limit of 40
mismatching rows raised, since the committed bench stops at that limit.
With the changed cast stage (commit 0aa0846) all 18 bench runs pass.

The RTL change
--------------

The cast stage keeps the first digit below the scale in a new register
(``stage3_round``) and adds the rounding unit into the lowest four-digit
group at stage 4, which reaches 10,000 only when it rounds up from 9,999.
The range check at stage 8 then sees the rounded magnitude. A fraction
now nulls only an INT64, so the two 5-bit scale registers give way to an
INT64 flag at stages 1 and 2. The latency stays at eight cycles.

The patch
---------

``eco/derive_patch.py`` compares the start's netlist with the changed
RTL's synthesized netlist and writes ``eco/jpe_engine.patch``, which the
build derives again and compares before applying it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Changed endpoints
     - 15: ``stage3_null`` and ``stage4_data[0]`` to ``[13]``
   * - Added registers
     - 3: ``stage1_integer``, ``stage2_integer``, ``stage3_round``
   * - Removed registers
     - 10: ``stage1_scale[4:0]``, ``stage2_scale[4:0]``
   * - New cells
     - 104, 68 of them in the cone of ``stage4_data``, 36 of
       ``stage3_null``, 20 of ``stage3_round`` (some shared)
   * - Start cells removed
     - 107: the 10 registers and 97 cells that then drive nothing,
       two of them hold buffers on a removed register's scan hop
   * - Scan chains
     - four chain bypasses, three insertions; 1,525, 1,524, 1,519 and
       1,525 flops, within 0.4% of each other

Where the new cells went
------------------------

The ECO stage locked every start cell, lifted the fill within 3 um of
each new cell's place, legalized the new cells, put back every lifted
filler that no new cell overlaps (2,968 of 3,431) and left the rest of
the gaps to the final fill. The new cells lie between 34.0, 48.1 and
58.3, 86.1 um, beside the cast stage's registers. Repair on the changed
nets alone added no cell and swapped 12 new cells to SLVT. The stage took
the wires off 283 nets, the new nets and the start nets whose pins
changed, and routed them again with no router or antenna violation. That
is the flow's figure (``nets_rerouted`` in ``9_eco_route_summary.txt``).

.. image:: engine_eco.png
   :width: 300px
   :alt: Engine placement with the ECO's 104 new cells in red

The picture is ``make engine-eco-picture`` on a build equal to the release
build (``runs/release_1_2.sha256``): placed
cells in grey, SRAMs in green, the new cells in red.

Timing of the changed endpoints
-------------------------------

``make engine-eco-paths`` times each changed or added endpoint on the
start's and on the ECO'd layout's own parasitics, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint (register D pin)
     - Setup SS, start (ps)
     - Setup SS, ECO (ps)
     - Hold FF, start (ps)
     - Hold FF, ECO (ps)
   * - ``stage3_round``
     - absent
     - +11.3
     - absent
     - +48.9
   * - ``stage3_null``
     - +224.2
     - +181.2
     - +28.5
     - +32.3
   * - ``stage4_data[13]``
     - +24.3
     - +20.6
     - +53.2
     - +52.7
   * - ``stage4_data[12]``
     - +27.1
     - +33.8
     - +42.2
     - +53.7
   * - ``stage4_data[11]``
     - +65.5
     - +48.0
     - +42.3
     - +46.7
   * - ``stage4_data[3]``
     - +352.7
     - +328.9
     - +27.0
     - +31.0
   * - ``stage1_integer``, ``stage2_integer``
     - absent
     - +459.9, +527.8
     - absent
     - +49.7, +41.0

The least setup margin is the new ``stage3_round``, whose digit select
hangs on the shifter's select registers (``stage2_top_power``), already
buffered to fanouts of about 60. It meets with 11.3 ps in the flow's
timing.

Proof that the change is in
---------------------------

* The sign-off command's equivalence check proves the ECO'd engine equal
  to the changed RTL's synthesized netlist (``equiv``, 6 of 6 items), and
  its register check holds it to the RTL (``rtl``, 7 of 7). That check
  notes that 202 of 19,277 compare points rest on 20,000 random cycles,
  among them ``u_extract_cast.stage4_data[10]`` and ``[11]`` of the new
  rounding cone, so those points are not fully proved by it.
* ``make equiv`` proves each level's final netlist equal to its RTL with
  the project's equivalence check: engine EQUIVALENT in 37 s, top in
  12 s, each a certified proof (release build, ``make equiv``).
* ``make equiv-engine-start`` runs the same check with release 1.1's
  engine netlist as the reference and registers paired by name. It finds
  no equivalence and names release 1.1's scale registers as unpaired and
  20 points that differ, the first at ``u_extract_cast.out_value``; every
  register without a partner lies in the cast stage. Run against release
  1.1's RTL itself, the check ended without an answer at its 480 s budget
  (no relation found between the registers), so that run does not point
  at the cast stage.
* ``make round-gate`` runs the directed rounding cases with every engine
  of the top taken from the ECO'd engine's final netlist: 42 rounding
  rows with 267 values ran and matched. ``make round-gate-bad`` runs them
  on release 1.1's engine netlist, where 40 of the 40 rows that ran
  mismatched before the bench stopped, every printed column a null.
* The final-netlist scan shift and BIST simulations pass on the ECO'd
  engine and on the top that holds it (release build's own checks).

Frozen checks
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Keeps
     - Result and figures
   * - Engine
     - ports, pins, pin order, outline and the placement of every start
       cell that remains, against release 1.1's routed engine
       (``8_final.def``); the 107 removed cells excepted
     - 6 of 6 items; cells_added 104, cells_removed 107, cells_resized 0,
       cells_moved 0, nets_rerouted 445 (see below)
   * - Top
     - ports, netlist, clock tree and logic, against release 1.1's top
       netlist (``7_eco.v``)
     - 4 of 4 items; cells_added 0, cells_removed 0, cells_resized 0

The sign-off figure nets_rerouted counts every net whose wires differ
between the start's DEF and the final one. A comparison of the NETS
sections of ``8_final.def`` and ``9_eco.def`` on the release build gives
445 as 114 new nets, 113 removed nets and 218 nets of both layouts whose
wires changed. The flow's 283 counts only the nets that the ECO stage
handed to the router. The gap is the removed nets, which the flow does
not count, and start nets that the detailed router moved while it routed
the others. The comparison did not tell these apart. 445 is the figure
for the change to the metal layers.

The command refused the top's start DEF (``frozen.start is the final
layout itself``), since the top's final DEF is byte for byte the start's.
The keeps that read the DEF are left to the flow, whose retime stage fails
unless the top's DEF, netlist and parasitics equal the start's
(``top-unchanged``, seen to fail on a copy with one cell moved). The top's
cells_moved and nets_rerouted are not figures of a netlist start, and
were not measured by the command.

Sign-off against release 1.1
----------------------------

Release 1.1's figures are from its release build's record runs, release
1.2's from the record runs of ``make signoff`` on its release build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Engine setup at SS, hold at FF
     - +23.5 ps, +7.2 ps
     - +23.5 ps, +7.2 ps
   * - Engine placed cells, cell area
     - 35,650, 5,308.1 um2
     - 35,647, 5,307.5 um2
   * - Engine registers, synthesized cells
     - 6,100, 31,045
     - 6,093, 30,152
   * - Engine wire, power at TT, IR drop
     - 303,807 um, 38.67 mW, 0.193%
     - 304,197 um, 38.66 mW, 0.193%
   * - Engine mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Top setup at SS, hold at FF
     - +23.6 ps, +8.3 ps
     - +23.6 ps, +8.3 ps
   * - Top power at TT, IR drop VDD and VSS
     - 342.32 mW, 1.45% and 1.62%
     - 342.31 mW, 1.45% and 1.62%
   * - Top mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Engine input slew at SS
     - 0.2437 ns, 76.2%
     - 0.2437 ns, 76.2%
   * - Flat timing, func at SS
     - +18.5 ps
     - +6.7 ps
   * - Whole run time, engine and top
     - 17 minutes, 4,201 s
     - 1,200 s, 4,575 s

The flat check's least slack fell from +18.5 to +6.7 ps on the same path,
the output ``m_axis_tdata[175]``, whose arrival is 757.3 ps in both. Its
required time fell by 11.8 ps because the check's output budget counts
from the register nearest the mean clock arrival over both levels, and
the engine's registers changed. Which register the budget now counts
from was not traced. The top's own sign-off timing, which reads the
engine through its timing view, is unchanged.

The engine's synthesized count fell by 893 cells with the changed RTL.
The new synthesis differs from release 1.1's throughout the flat engine,
not only in the cast stage (430 fewer AO32x1 cells, for example), since
the mapping restructures the whole design. The layout holds the start's
netlist with the 104-cell patch, so the synthesized count moves only the
record, which the record runs renewed.

What stays open
---------------

* The failing comparison takes release 1.1's synthesized engine as its
  reference; against release 1.1's RTL the check gave no answer.
* The top's ``[frozen]`` table holds the netlist kinds only, since the
  command refuses a start DEF equal to the final one; the flow compares
  the DEF itself.
* ``stage3_round`` has +11.3 ps in the flow's timing of the engine, the
  least of the changed endpoints.
