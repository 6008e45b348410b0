Closure pass
============

The third whole top run, on the hand-off layout of commit fec9f87, left
DRC (V6 cut spacing in the top's grid), the level check, the engine's
register-check row, flat timing and port skew open, and the power and IR
checks read a workload that is not the specification's peak. This record
gives each class with its cause, the change, and the runs that judged it.
The layouts named A to F are the top flows made on the way, in order.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Class
     - Cause, from the reports
     - Change and result
   * - Engine register check (pending row ``jpe_engine:rtl``)
     - The check paired the bits of the unpacked array ``column_null`` in the
       opposite order from the RTL reader and listed 81 registers
     - ``column_null`` is one packed vector per slot (commit ba4affe). The new
       final netlist is proved equal to the old RTL and to the new one by
       the equivalence check (22 s and 27 s). The register check passes, 7 of
       7 items, and the row is removed
   * - Engine outline goal
     - The floorplan sized the core from the synthesized area, so the recoded
       RTL (+142 cells) widened the die to 112.32 um: ``die_area_um2`` 19,288
       against 19,214
     - The floorplan keeps the 111.888 um die of RTL freeze and reports the
       utilization, 62.03% (commit 9f83c4e)
   * - Power activity
     - The workload run walks in 45% of the cycles; window reads 0.378 and
       program reads 0.181 a cycle
     - New bench run ``test=peak`` (94%, 0.818 and 0.727), read by the power
       and IR checks of both levels (commit 148d644)
   * - Engine IR at peak load
     - 38.6 mW; 0.425% VDD and 0.449% VSS against 0.4%, worst at clock
       buffers beside the macro columns, where a rail ran up to 2.16 um to a
       strap of its net
     - M5 straps every 2.16 um in place of 4.32 (commit 06bd308): 0.175% VDD,
       0.193% VSS
   * - Top DRC, 44,642 V6.S.1-2-3 markers
     - pdngen's via arrays straight from the M2 rails to the M7 straps
     - The rails reach M5 straps under the M7 straps, which join M6 straps,
       which join M7 at a 78 nm cut pitch, the engine's stack. The inner pins
       keep clear of the straps, so the M3 rail bridges are gone (commit
       c4a186c)
   * - Test-mode clock on the new placement (layout A)
     - Repair cloned the fabric clock multiplexer; the clone fed 97 of the
       108 fabric registers, which the test-mode delay chain then missed.
       Shift hold read -1,157 ps before repair and -572 ps after it
     - Both clock multiplexers are dont_touch from placement on; the chain
       is laid with the fabric multiplexer freed for the insertion alone
   * - Flat timing and port skew
     - The tree builder counts each engine's clock pin with an insertion delay
       from the view that lies above the engines' mean register arrival, so
       the engines' registers came 20 to 29 ps before the top's own on the
       fec9f87 layout, and the flat mean, which port budgets follow, with them
     - One BUFx4 ahead of each engine's clock pin, sized from half the gap
       between the view's latest insertion and the engine's mean (commit
       1bfcd21)

Engine clock start
------------------

Three ways of sizing the delay ahead of the engine pins were laid out and
judged by the flat checks. Placement estimates of the whole tree read the
engines' gap 35 to 80 ps away from the routed wires, and a global route at
the tree stage 95 to 125 ps, so neither could size it. The final rule counts
only the rise at the engine pin, which the estimate gives well, against the
view's own figures.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Layout and rule
     - Buffers
     - Engine and top register means at SS (ps)
     - Flat setup at SS (ps)
     - Port skew at SS
   * - fec9f87, none
     - 0
     - 465, 485 to 495
     - -30.5
     - 1 interface over, 38.8 against 35.7
   * - C, estimated gap less 35 ps
     - 2 or 3
     - 587, 541
     - -40.8
     - 7 interfaces over
   * - E, the view's whole gap (36.8 ps)
     - 2
     - 562, 521
     - -32.5
     - 6 interfaces over
   * - F, half the view's gap (18.7 ps)
     - 1
     - 538.5, 519.3 to 523.6
     - -1.0
     - passes at SS and FF

Layout D (the view's whole gap on the earlier engine) stopped at the route
stage's gate, setup -78.2 ps at global route on a collect to output-stage
path, and was not routed.

Top flow, layout F
------------------

From ``build/jpe_top/*_summary.txt`` (the flow's own extraction):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Test-mode hold at FF (ps)
     - Cells
   * - Tree, after repair
     - 0.0
     - 8.0
     - 8.0
     - 42,021 at global route
   * - Global route
     - -15.6
     - 8.4
     - 8.4
     - 42,021
   * - Detailed route, extracted
     - +6.4
     - 7.0
     - -3.8
     - 42,021
   * - ECO stage
     - +6.4
     - 8.7
     - 8.7
     - 42,317

The ECO stage changed 303 cells for hold alone and left 0 router
violations; no setup change was needed. On the fec9f87 layout the detailed
route read -16.9 ps and the ECO stage carried it to -2.4 ps.

Own checks on layout F
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Result
     - Figures
   * - flat-timing
     - FAIL
     - func and bist at SS -1.0 ps; func and bist at FF +138.2 ps setup,
       +7.7 ps hold; shift +376.4 ps and +25.7 ps at SS, +519.0 ps and
       +7.7 ps at FF
   * - port-skew
     - PASS
     - every interface within 35.7 ps of the flat mean at SS and FF
   * - design-figures
     - PASS
     - 327,517 cells (8 x 35,650 + 42,317), SLVT 15.0%, engine 62.0% at the
       floorplan, L 187,113 um2, stitching 1.90% top and 4.68% engine
   * - scan-shift, scan-shift-bad
     - PASS
     - 0 wrong bits in 4 engine and 32 top chains; the bad cases fail at
       exactly engine chain 2 and top chain 13
   * - bist-gate, bist-bad
     - PASS
     - 97 tck cycles, 2,717 clk cycles; the stuck bit flags exactly engine 5,
       macro 6
   * - reset-xprop
     - PASS
     - RTL and final netlists

Engine whole run
----------------

The engine's whole run on its final layout (commit 06bd308, ``--record``)
reads SIGNOFF PASS, 28 checks: setup +23.5 ps at SS, hold +7.2 ps at FF,
IR 0.175% VDD and 0.193% VSS on the peak run's activity (38.7 mW at TT),
DRC, LVS, register check, equivalence, coverage and mutants pass.

Top whole run, layout F
-----------------------

The top's whole run on layout F with that engine (``--record``, 71
minutes) reads SIGNOFF FAIL, 25 checks pass. DRC finds no marker outside
the 17 rules that stock blocks break (434 of 2,166 windows drawn), so the
V6 class is fixed and its pending row, which the run failed as stale, is
removed. The level check passes on the fresh engine run, and its row is
removed too. Setup +20.3 ps (``m_axis_tready`` into
``u_row_pack.read_select[3]``), hold +8.4 ps, clocks, LVS, crossings,
equivalence, register check, coverage (99.7% and 97.0%) and mutants (26
of 30, 16 of 20) pass. Two classes fail:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.4167 % (at most 2), 16.9 mV at u_dispatch.out_data[183]$_DFFE_PP_ (309.771, 385.29)
           fail drop/VSS: 3.5843 % (at most 2), 25.1 mV at clkbuf_0_clk (238.14, 394.74)
   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 1 pins over; worst g_engine[6].u_engine/in_data[224] 0.3347 ns (at most 0.3198)

The top draws 342.2 mW at TT on the peak run, each engine counting with
the 38.67 mW of its own run. The drop reads 11 to 14 mV at the engines
and up to 25 mV on VSS in the rows under the notch, where the VSS M6
strap nearest the core's top edge lay 10 um below it. The slew miss is a
south-row engine input that crosses a middle-row engine on M7, which the
flow holds unbuffered and reads at 218 ps.

Layouts G and H
---------------

Layout G (commit 5829cb0) takes the grid changes for the peak-load drop:
M6 straps of each net every 5.4 um, M8 and M9 straps 2.0 um wide, and each
bump fed on every M9 strap of its net under its pad. Its ECO stage also
sizes up the drivers of engine inputs whose slew in the flow passes
185 ps, but those drivers are INVx13 already, so the slew class stays.
Layout H (commit 80b6e41) repairs paths from input ports to the estimated
mean over both levels (543.1 ps against the top's 531.3 ps at SS, a
12.9 ps margin); in G the estimate took the engine pins' arrivals at the
fast corner and kept a 1 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layout
     - Setup after the detailed route (ps)
     - Setup after the ECO stage (ps)
     - Hold at FF (ps)
     - Flat setup at SS (ps)
     - Cells
   * - F
     - +6.4
     - +6.4
     - +8.7
     - -1.0
     - 42,317
   * - G
     - +11.6
     - +11.6
     - +8.8
     - -5.1
     - 42,521
   * - H
     - +11.6
     - +16.5
     - +8.8
     - -0.2
     - 42,519
   * - H, margin 6 ps over the estimate (not kept)
     - +11.6
     - +10.2
     - +8.8
     - -6.3
     - 42,518

On layout H and its engine the own checks design-figures (327,719 cells,
SLVT 14.9%, stitching 1.92% top), port-skew (largest 26.3 ps against
35.7 ps), reset-xprop, scan-shift with its bad case and bist-gate with its
bad case pass; flat-timing fails by 0.2 ps at SS from ``m_axis_tready``
into ``u_row_pack.read_pointer``.

Top whole run, layout H
-----------------------

The top's whole run on layout H with the same engine (``--record``, 84
minutes beside a CI run) reads SIGNOFF FAIL on electrical alone; 28 checks
pass. Setup +12.8 ps at SS (``m_axis_tready`` into
``u_row_pack.read_pointer``), hold +8.5 ps, DRC on the 434 drawn windows,
LVS, clocks, level check, coverage (99.7% and 97.0%) and mutants (26 of 30,
16 of 20) pass, and the power of 342.3 mW at TT on the peak run gives:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD 1.6911 % (at most 2), 11.8 mV at hold20539 (298.971, 394.47)
           drop/VSS 1.4414 % (at most 2), 10.1 mV at hold24065 (293.841, 394.74)
   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 3 pins over; worst g_engine[6].u_engine/in_data[170] 0.3367 ns (at most 0.3199)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Layout F
     - Layout H
     - Limit
   * - Drop, VDD and VSS
     - 2.42%, 3.58%
     - 1.69%, 1.44%
     - 2.0%
   * - Sum with the engine (own check ``ir-sum``)
     - not run
     - 1.87%, 1.63%
     - 2.4%
   * - Setup and hold
     - +20.3 ps, +8.4 ps
     - +12.8 ps, +8.5 ps
     - 0
   * - Engine input pins over the slew limit at SS
     - 1
     - 3
     - 0

The slew class is listed in ``signoff/pending``. A clean clone of commit
80b6e41 passed ``.ci/run`` in 84 minutes beside this run.

Not done
--------

Flat timing at SS misses by 0.2 ps from ``m_axis_tready`` into
``u_row_pack.read_pointer`` on layout H, the 390 ps input of the output
stage; a larger input margin in the ECO stage made it worse. The setup
margin at global route (-15.6 ps on F, -1.1 ps on G) still depends on the
placement, and the output stage's clock arrival on the tree; neither was
given region or guide constraints in this pass. The engine inputs that
cross a middle-row engine need a wider wire or another route for their
slew. Release 1.0 and a clean-checkout ``make signoff`` were not run.
