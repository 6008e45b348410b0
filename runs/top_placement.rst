Top placement and its overflow
==============================

This record is in progress. The top has been placed and global routed
several times, and each run moved the overflow, but none has yet routed
without it. The top's clock tree, detailed route and sign-off figures go in
the last section when they exist.

Floorplan
---------

``flow/top/floorplan.tcl`` builds the L from the engine abstract. The
columns are one engine plus a 12 um channel, and one engine plus the 24 um
vertical spine, apart. The rows are one engine plus the 12 um channel, and
one engine plus the 40 um horizontal spine, apart. Positions are rounded down
to the 0.054 um site and the 0.27 um row, so no channel is wider than 12 um.
The notch is the northeast engine position.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Earlier engine views
     - Final engine views
   * - Engine abstract
     - 112.32 x 171.72 um
     - 111.888 x 171.72 um
   * - Column x
     - 0, 124.308, 260.604 um
     - 0, 123.876, 259.740 um
   * - Row y
     - 0, 183.60, 395.28 um
     - 0, 183.60, 395.28 um
   * - Die
     - 372.924 x 567.0 um
     - 371.628 x 567.0 um
   * - Notch
     - 136.296 x 171.72 um
     - 135.864 x 171.72 um
   * - L area
     - 188,043 um2
     - 187,382 um2
   * - Eight engines
     - 154,301 um2
     - 153,707 um2

With the final engine views the channels are 11.988 um and 11.88 um wide,
the vertical spine 23.976 um and the horizontal spine 39.96 um. The spines
and channels leave about 33,700 um2 for the top's cells, which take
6,570 um2 in the placement on the final engine views.

First floorplan, 6,383 tracks
-----------------------------

The placement of commit 6188a33 met setup with +39 ps, but its global route
overflowed by 6,383 tracks in the 12 um channel above the south row, over
the south-middle engine. Its congestion report
(``build/jpe_top/5_congestion.rpt``) lists 1,607 congested gcell edges,
and nearly all of the overflow lies between x = 180 and 240 um. In that
floorplan engines 5, 6 and 7 took the south trunk, so the south-west
engine's 271 input wires ran west through that channel.

Trial placements on the earlier engine views changed the placement density
from 0.25 to 0.75, added soft blockages over the channels, and left out the
M2 to M7 supply via stack. Each of these kept the overflow in the same
channel, between 6,033 and 29,300 tracks. A further trial that fed the
south-west engine from the west trunk brought it down to 442 tracks.

Commit c9db9e5 made that change. It also registers each engine's returned
credit in a top flop beside the engine's pin, as the engine's output budget
assumes.

Credits registered, 2,346 tracks
--------------------------------

With the same floorplan script on the 112.32 um engine views, the scan
chains stitched and the new RTL, the placement met setup with +22.8 ps and
hold with +27.7 ps at 42,573 cells. The global route still overflowed by 2,346
tracks on 2,212 gcell edges, now in the horizontal spine under the notch,
where it meets the vertical spine (tightest near x = 235 um, y = 356 um).
With global-route parasitics setup fell to -16.2 ps. The route estimate
printed::

    route estimate: overflow 2346 tracks, wns_ps -16.2 tns_ps -109.2

The files of this run, its congestion map included, have since been
overwritten by the runs below. The figures here were read from them before
that.

Datapath bands, 27 tracks at a lower reserve
--------------------------------------------

A trial (``build/jpe_top/work/try1/``) placed each engine's input registers
in bands in the horizontal spine and kept the 1,626 input nets of the
south-row engines unbuffered::

    place: input datapath in the spine from y 378.7 to 393.3 um
    place: 1626 input nets of the south-row engines kept unbuffered, 813 inverters follow their flops
    route estimate: overflow 27 tracks, wns_ps -25.7 tns_ps -429.9

The overflow fell to 27 tracks, but the placement missed setup by 44.6 ps
(TNS -7,252.8 ps). Note that this route reserved 10% of M4 to M7 instead of
the flow's 20%, so the 27 tracks are not measured like the other runs. An
earlier placement in the same folder, routed with the 20% reserve,
overflowed by 406,801 tracks, and it was overwritten.

Bands on the final engine views, 763 tracks
-------------------------------------------

The next run puts the bands into the flow, adds an output stage at the
foot of the vertical spine and uses the final engine views. From
``build/jpe_top/4_place_summary.txt`` and the route estimate::

    wns_ps 26.3
    tns_ps 0.0
    hold_ps 27.6
    cells 39684
    outline_area_um2 187382.5
    route estimate: overflow 763 tracks, wns_ps 6.3 tns_ps 0.0

The overflow is in the horizontal spine above the middle-middle engine,
at x = 200 to 240 um (``runs/top_congestion_placed.png``).

A later run of the same flow placed 40,899 cells with +56.9 ps of setup
slack and overflowed by 60 tracks, spread over the spines, the tightest
where the vertical spine crosses the south channel::

    route estimate: overflow 60 tracks, wns_ps 3.8 tns_ps 0.0

Its placement changes were not recorded separately, and its files will be
overwritten by the next run.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Run
     - Placed WNS (ps)
     - Overflow
     - Route WNS (ps)
     - Where
   * - First floorplan
     - +39
     - 6,383
     - --
     - channel above the south row
   * - South-west engine on the west trunk (trial)
     - +61.9
     - 442
     - +7.2
     - channel above the south row
   * - Credits registered
     - +22.8
     - 2,346
     - -16.2
     - spine under the notch
   * - Datapath bands (trial, 10% reserve)
     - -44.6
     - 27
     - -25.7
     - spine above the middle-middle engine
   * - Bands on the final engine views
     - +26.3
     - 763
     - +6.3
     - spine above the middle-middle engine
   * - Later run of the same flow
     - +56.9
     - 60
     - +3.8
     - spread, tightest at the south channel

Final layout
------------

The top's clock tree, detailed route, final timing at SS and FF, IR drop
and sign-off verdict are entered here when the top is routed.

What failed or was not checked
------------------------------

* Every overflow figure is a global-route estimate. No top run has reached
  the clock tree or detailed routing.
* The first floorplan's placement summary and congestion map were not kept.
  Its +39 ps comes from the message of commit 6188a33, and
  ``runs/top_placed.png`` shows its placement.
* The top early check, run on the first floorplan, failed because two of
  its 25 timing exceptions (``constraints/top/func.sdc`` lines 84 and 86)
  matched no path. It has not been run on a later placement.
* The trials used an earlier engine abstract (182,781 um2 of L) and an
  earlier top RTL, so their figures compare with each other and not with
  the later runs.
