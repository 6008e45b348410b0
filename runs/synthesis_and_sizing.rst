First synthesis and the engine count
====================================

The engine and the top were synthesized at the SS corner from the RTL of
commit c9db9e5. The engine was synthesized with its nine macros, and the top
with the engines as black boxes. The engine came in 14% under the plan's
36,000 cells and the top 6.5% over the plan's 30,000. The slack figures are
taken with ideal clocks and fan-out wire loads before any repair, so they
show only that no path is far from the 714 ps period. The engine's layout
closes its timing later.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Engine (``build/jpe_engine/synth/results.txt``)
     - Top (``build/jpe_top/synth/results.txt``)
   * - Cells
     - 30,912
     - 31,964
   * - Registers
     - 6,100
     - 9,834
   * - Area
     - 11,381 um2, nine macros included
     - 4,862 um2, engines excluded
   * - Worst slack
     - -57.7 ps
     - +33.6 ps
   * - Total negative slack
     - -2,098.5 ps
     - 0.0 ps

An earlier engine RTL, before commit 6a945ae, synthesized to 31,557 cells
(the sign-off run of the earlier engine layout). It leads to the same
engine count.

Engine count
------------

``NUM_ENGINES`` is the count, within 5 to 8, that brings the placed cells of
the whole block nearest to 320,000. The specification allows the engine's
placed count to be forecast from synthesis (1.08 times the synthesized
count, plus five hold buffers on each of the 856 SRAM input pins) or taken
from the engine's first placement. Every basis chooses eight, so
``NUM_ENGINES`` stays at 8 in ``jpe_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 14 8

   * - Basis
     - Engine
     - Top
     - Seven engines
     - Eight engines
     - Nearest
   * - Forecast from synthesis
     - 37,665
     - 34,521
     - 298,176
     - 335,841
     - 8
   * - Engine placement and top placement
     - 33,089
     - 42,573
     - 274,196
     - 307,285
     - 8
   * - Engine final layout and top placement
     - 35,533
     - 42,573
     - 291,304
     - 326,837
     - 8

The engine figures come from ``build/jpe_engine/4_place_summary.txt`` and
``build/jpe_engine/8_final_summary.txt``, and the top figure from
``build/jpe_top/4_place_summary.txt``::

    wns_ps -13.2
    tns_ps -44.4
    cells 33089

    cells 35533
    slvt_pct 16.0

    wns_ps 22.8
    hold_ps 27.7
    cells 42573

The project's design-figures check, run on the earlier engine layout,
printed the same decision::

    design_figures: PASS cells of all levels      330709 = 8 x 36017 + 42573, +3.3% from 320,000; 8 engines would come nearest; 72 SRAMs

The forecast expected about 4,300 hold buffers in each engine. From
placement to the final layout the engine grew by 2,444 cells, of which 380
are clock tree cells, 1,610 were added by repair after the tree and 454 by
repair after global routing. The forecast was therefore high, and the
measured counts decide.

What was not checked
--------------------

* The seven-engine totals were computed and never built. They keep the top
  at its eight-engine size, and with one engine fewer the top would be
  slightly smaller, which does not change the choice.
* The top count is from placement, because the top has not been routed. The
  routed top will add clock tree and repair cells.
* The design-figures check ran on the earlier engine layout of 36,017 cells
  and must be run again on the final one.
