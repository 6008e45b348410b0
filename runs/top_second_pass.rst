Top second pass
===============

The first whole top run (``runs/top_signoff.rst``) left test-mode hold,
setup from ``m_axis_tready`` into the output stage, the ``scan_clk`` port
and a slew at an engine pin open. This record gives what was changed for
them, the layouts that followed, and the second whole run, on the routed
layout of commit 8ceeabc.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Finding
     - Cause, from the reports
     - Change
   * - Test-mode hold, -298 ps at SS and -210 ps at FF (709 and 1,420
       endpoints), on the layout of commit 5bcd1d6
     - The fabric tree reached its 108 registers at 188 ps, the core tree
       its 9,619 registers at 602 ps (test-mode mean at SS); paths between
       the two trees, crossings in the main mode, are timed on one clock in
       test mode, and the flow repaired hold in the main mode only
     - The tree stage delays the fabric multiplexer's test-clock input by a
       buffer chain to the core tree's mean, and every repair from the tree
       on sees the test mode as a second mode (commit e1e4b10)
   * - The same misses, and the port budgets in test mode
     - The synthesized clock multiplexer was an OA222 with ``scan_clk`` on
       two inputs, whose early and late arcs differed (111 and 197 ps at
       SS); one mean over both trees put ``hrdata`` output hold at -273 ps
     - Each multiplexer is one AO22 cell and an inverter, kept by synthesis
       and proved against the RTL module
   * - Setup -30.5 ps at SS from ``m_axis_tready``
     - The port enabled all 265 output flops through a buffer tree, with
       390 ps of the 714 ps outside the block
     - Two-entry output skid buffer: the port moves only the read pointer,
       its eight copies and two valid bits (commit a74728e)
   * - Slew 0.332 ns against 0.320 ns on the ``scan_clk`` net, and no port
       buffer (sign-off checks slack, electrical and clocks on the layout
       of commit e1e4b10)
     - One buffer drove the 230 um from the west edge to the core
       multiplexer
     - Port buffer and three repeaters, each load within 110 um of its
       driver (commit 8ceeabc)
   * - Hold below zero after the detailed route (-0.5 ps at SS, -2.4 ps at
       FF, -21.5 ps in test mode at SS) on the layout of commit 8ceeabc
     - The last hold repair saw the global routes
     - The ECO stage repairs hold in both modes after its setup moves (870
       cells changed)
   * - Four ``hwdata`` ports with no buffer (second whole run)
     - A setup repair after placement took their port buffers out
     - The ECO stage puts a buffer back at every data port without one
       (commit fec9f87)

Layouts
-------

Flow figures are the flow's own timing on its extraction, read from
``build/jpe_top/*_summary.txt``; the flow reads the same layout some 20 ps
worse in setup than sign-off did.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout
     - Setup SS
     - Hold SS / FF
     - Test hold SS / FF
     - Cells
     - Router DRC
     - Sign-off
   * - Commit 5bcd1d6 (before)
     - -30.5 ps
     - +16.1 / +1.4 ps
     - -298 / -210 ps
     - 52,321
     - 0
     - not read
   * - Commit e1e4b10
     - +1.2 ps
     - +18.9 / +5.6 ps
     - +18.9 / +5.6 ps
     - 45,530
     - 0
     - slack, electrical and clocks: setup +21.2 ps, hold +1.8 ps,
       slew 0.332 ns on ``scan_clk``
   * - Commit 8ceeabc
     - -2.6 ps
     - +24.0 / +5.4 ps
     - +22.1 / +5.2 ps
     - 45,937
     - 0
     - whole run, below
   * - Commit fec9f87
     - -2.4 ps
     - +24.0 / +5.4 ps
     - +22.1 / +5.2 ps
     - 45,941
     - 0
     - see the last section

The placement moves with small changes to its inputs: the same scripts
gave -13.9 ps and -31.0 ps of setup at global route on the layouts of
commits e1e4b10 and 8ceeabc.

Second whole run
----------------

``signoff run signoff/jpe_top.toml`` on the layout of commit 8ceeabc, with
the engine's final layout and views, on up to eight cores
(``build/signoff/jpe_top/report.json``)::

    SIGNOFF FAIL jpe_top (not signed off): 23 passed; failed: ir, lvs, slack, record;
      open: drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
    figures: synth_cells=31268 cell_area_um2=7065.7 wire_length_um=8.9049e+05 power_mw=218.48
      setup_slack_ns=0.011922 hold_slack_ns=0.005192 timed_endpoints=76575

It took about 85 minutes, 43 of them in DRC on 434 windows. The failures of ir,
lvs and slack are only their rows in ``signoff/pending``, which no longer
covered any failure and were removed; the checks themselves passed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Result
     - Follow-up
   * - slack
     - Passed in every mode and corner: setup +11.9 ps, hold +5.2 ps (worst
       over func, bist and shift at SS, TT and FF)
     - pending row removed
   * - ir
     - VDD 1.47% (10.3 mV), VSS 1.73% (12.1 mV) against 2.0%, on 108 VDD
       and 105 VSS source points at the bumps
     - pending row removed; the sum with the engine is in the own checks
   * - lvs
     - Every pin and port on its database net
     - pending row removed
   * - electrical
     - Slew passed; ``hwdata[1]``, ``[2]``, ``[7]`` and ``[9]`` meet logic
       with no port buffer
     - ECO stage puts port buffers back (commit fec9f87)
   * - drc
     - 44,642 markers of V6.S.1-2-3 (V6 cut spacing, 45 nm) in the via
       stacks from the rails to the M7 straps, for example at (250.47,
       14.85) um; no other rule that stock blocks pass
     - open: a 78 nm cut pitch on the rail-to-M7 stacks, as the other V6
       to V8 arrays have, was tried on a rebuilt layout; it changed the
       stacks' M3 pads and left 12 router violations of the M3 rectangle
       rule at the rail bridges under the notch (setup +15.3 ps in the
       flow), so it was not kept
   * - levels
     - The engine's report is older than ``rtl/top/row_pack.sv``, which the
       engine's bench reads; its own verdict is OPEN on the listed register
       check row
     - the engine's layout is unchanged; its whole run was not repeated
   * - record
     - cell area, wire length, excepted endpoints and hold moved from the
       recorded figures of the first top run
     - figures to be recorded again on the hand-off layout
   * - all others
     - lock, design, size, bench, structure, coverage, crossings, rtl,
       equiv, placement, gatesim, grid, macros, parasitics, corners, power
       (218.5 mW at TT), mutants (26 of 30, 16 of 20), exceptions, clocks,
       constrained, sdc, routing and goals passed
     -

Own checks on the final netlists
--------------------------------

``make own-checks`` on ``build/jpe_top/7_eco.v`` and
``build/jpe_engine/8_final.v`` with their extracted parasitics, first on
the layout of commit 8ceeabc and again on that of commit fec9f87, with the
same figures but for the cell count (``build/checks/``); the IR sum reads the second whole run:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - Result
     - Verdict
   * - reset-xprop
     - no control output unknown for 200 cycles after reset, on the RTL and
       on both netlists
     - pass
   * - scan-shift
     - 4 engine chains and 32 top chains of 1,828 to 1,829 flops shift with
       0 wrong bits
     - pass
   * - bist-gate
     - March C- ends with no fail flag in 2,566 cycles on the engine, and
       through the TAP at the top
     - pass
   * - flat-timing
     - shift, and func and bist at FF, pass; func and bist at SS miss setup
       by 30.5 ps on six ``m_axis_tdata`` outputs. Flat, the mean clock
       arrival counts the engines' 72,000 registers, 29 ps earlier than the
       top's own, and the output paths carry three hold buffers (110 ps)
       that the flow's repair put in before routing
     - fail
   * - design-figures
     - engine 62.0% at the floorplan; L 187,113 um2; SLVT 16.0% engine,
       0.6% top, 13.9% in all; scan balance 0.05%; stitching 1.84% top,
       4.48% engine; 330,201 cells with 72 SRAMs (330,205 on the layout of
       commit fec9f87, with its four port buffers)
     - pass
   * - port-skew
     - every interface within the bar at FF; at SS one ``m_axis`` port
       register lies 38.8 ps from the flat mean against 35.7 ps
     - fail
   * - ir-sum
     - VDD 1.473% + 0.276% = 1.749%, VSS 1.732% + 0.241% = 1.973%, limit
       2.4% (second whole run and the engine's whole run)
     - pass

Hand-off layout
---------------

The ECO stage of commit fec9f87 puts the four port buffers back, and the
rest of the layout is that of the second whole run. Sign-off was run on it
with ``--only size,placement,routing,power,slack,electrical,constrained,exceptions
--record``: every one of those checks passed, slack in all 66 items (every
mode and corner; setup +12.0 ps, hold +5.2 ps, power 218.5 mW, 890,498 um
of wire), and electrical failed only on its stale pending row,
which was then removed. The run renewed those checks' figures in
``runs/signoff.csv``. DRC, LVS, IR, clocks and the other checks were not
run again on it.

Whole run on the hand-off layout
--------------------------------

``signoff run signoff/jpe_top.toml`` on the layout of commit fec9f87
(about 88 minutes, 45 of them in DRC)::

    SIGNOFF OPEN jpe_top (not signed off): 28 passed; open: drc, levels;
      not applicable: frozen, antenna, rebuilt, faults
    OPEN  drc  fail rule/V6.S.1-2-3: 44642 of 'Min. spacing between V6 : 45nm'
      at (250.47, 14.85) in jpe_top ... (434 of 2166 windows)

Every other check passed, the record check included (18 of 18 figures
within their bounds): setup +12.0 ps, hold +5.2 ps, IR 1.47% VDD and 1.73%
VSS, LVS, electrical and clocks. DRC and levels are the two rows that
``signoff/pending`` lists.

What was not checked
--------------------

* Power and IR drop take the engines' power from the engine's own run and
  the macros' power from their views, so both are estimates.
* LVS on ASAP7 traces metal and vias to the cells' pins and extracts no
  device, and the engines are traced to their pins only.
