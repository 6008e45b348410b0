Engine route and the macro spacing
==================================

The first detailed route of the engine ended with six M4 spacing violations
that the router could not clear. They lay at the three joints of each
window macro column, where two macros abutted: at x = 17.80 um on the pin
edge of the west column and x = 92.35 um on the pin edge of the east
column, each at y = 43.10, 85.10 and 127.10 um. The route log of that run
(``build/jpe_engine/logs/route_try1.log``) ends with::

    route: 6 router violations
    route: 0 antenna violations

Each ``fakeram_256x64`` has its lowest M4 pin 48 nm above its bottom edge.
With the macros abutting, the wire that leaves that pin runs next to the
routing obstruction of the macro below, closer than the M4 spacing rule
allows.

Fix
---

Commit 2199480 places stacked macros 0.48 um apart (ten M4 tracks) and adds
one track to the column, so the core grows from 168.21 um to 169.56 um in
height. The same commit routes the clock on M4 to M6 only. The next route
had no violation, and every later route of the engine has been clean. From
``build/jpe_engine/7_route_summary.txt``::

    router_violations 0
    antenna_violations 0

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Abutting macros
     - 0.48 um apart, earlier RTL
     - 0.48 um apart, final
   * - Router violations
     - 6 (M4 spacing)
     - 0
     - 0
   * - Antenna violations
     - 0
     - --
     - 0
   * - Setup WNS at SS
     - +9.7 ps
     - +20.2 ps
     - +18.7 ps
   * - Hold WNS at FF
     - +7.2 ps
     - +7.3 ps
     - +7.8 ps
   * - Cells
     - 34,175
     - 36,017
     - 35,533
   * - SLVT share
     - 17.1%
     - 16.9%
     - 16.0%
   * - Die
     - --
     - 112.32 x 171.72 um
     - 111.888 x 171.72 um

The middle column is the layout whose views the top placement uses. Its
figures are from its sign-off run and from the design-figures check, since
its own stage summaries were overwritten by the final run. The final column
is from ``build/jpe_engine/8_final_summary.txt``. The timing differences
between the columns come mostly from RTL changes, not from the spacing.

The engine's whole sign-off run on the final layout passed the routing,
DRC and LVS checks (see the engine sign-off record).

What was not checked
--------------------

* The kit has no layout for the fakeram macros. They stay black boxes in
  the GDS, and DRC and LVS see only their LEF pins and obstructions.
* The sign-off DRC ran on 44 of the die's 216 windows, and 19,360 markers
  lie in 12 rules that stock blocks also break, which are not judged.
* The kit has no antenna rules, so the sign-off antenna check does not
  apply. The router's own antenna check found no violation.
