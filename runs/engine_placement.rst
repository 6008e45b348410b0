Engine placement
================

This run placed the engine on the floorplan of commit 2199480, swapped in
the scan flops and stitched the four chains by location. Its cell count
decided the engine count (see the first synthesis record), and its small
setup miss was left to the repair after the clock tree, which closed it.

Floorplan
---------

``flow/engine/floorplan.tcl`` sizes the core from the netlist at 62%
starting utilization. The core is as tall as a column of four window macros
with three 0.48 um gaps and one M4 track, rounded up to whole 0.27 um rows.
The width follows from the area and is rounded up to 0.432 um, and the die
adds a 1.08 um margin on each side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Cells and macros, from the netlist
     - 4,360 + 7,174 = 11,534 um2
   * - Core at 62%
     - 18,603 um2
   * - Core height, 4 x 42.0 + 3 x 0.48 + 0.048 rounded to rows
     - 169.56 um
   * - Core width, 18,603 / 169.56 rounded to 0.432 um
     - 109.728 um
   * - Die
     - 111.888 x 171.72 um, 19,213 um2

The floorplan log gives the same figures::

    floorplan: cells 4360.0 um2, macros 7174.0 um2, at 62% a core of 18603.2 um2
    floorplan: core 109.728 x 169.560 um, die 111.888 x 171.720 um

Placement and repair
--------------------

Placement with ideal clocks missed setup at SS by 13.2 ps (TNS -44.4 ps).
With the clock tree in and before repair, setup was at -32.6 ps and hold at
FF at -22.6 ps. Repair at SS and FF then added 1,610 cells and closed both.
From
``build/jpe_engine/4_place_summary.txt`` and
``build/jpe_engine/5_cts_summary.txt``::

    wns_ps -13.2
    tns_ps -44.4
    cells 33089
    slvt_pct 12.3
    utilization_pct 65.7

    setup_wns_ss_ps 22.2
    hold_wns_ff_ps 6.9
    cells 35079
    clock_cells 380
    repair_cells 1610

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 12 10 12

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Cells
     - SLVT
     - Utilization
   * - Placement
     - -13.2
     - -44.4
     - --
     - 33,089
     - 12.3%
     - 65.7%
   * - Clock tree, before repair
     - -32.6
     - -3,590.8
     - -22.6
     - 33,469
     - 12.2%
     - 66.1%
   * - Clock tree, after repair
     - +22.2
     - 0.0
     - +6.9
     - 35,079
     - 16.2%
     - 67.2%
   * - Final layout
     - +18.7
     - 0.0
     - +7.8
     - 35,533
     - 16.0%
     - 67.5%

Repair raised the SLVT share from 12.3% to 16.0%, well under the
specification's 25%.

What failed or was not checked
------------------------------

* Placement timing uses ideal clocks, and every path through a macro rests
  on the typical-only macro view, so these slacks are estimates.
* The early sign-off check of the first engine placement judged only the
  taps and the constraints. It passed, and it was not run again on this
  placement.
* ``runs/engine_placed.png`` shows that first placement, with abutting
  window macros, and not this run. This run's own placement picture was
  not drawn.
