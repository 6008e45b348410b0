Top placement and its overflow
==============================

The top was placed and global routed several times, and each run moved
the overflow, until the run of commit 7895a19 routed it clean. Its clock
tree, detailed route and final figures are in the last sections.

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

The run of commit 7895a19 (work tree with the RTL of commits 39afab4 and
24efc9b) takes the top to a routed GDS. It differs from the runs above in
these changes, each from a report of the run before it:

* ``row_pack``'s output flops had been spread 200 um up the vertical
  spine, which cost the trial its 44.6 ps. They now stand in bands over the
  south pins, each with its load mux beside it.
* The middle column of the horizontal spine used 94% of its horizontal
  tracks. The south-middle engine is now fed from its 12 um channel, and
  each column's bands stand together at mid-spine with their muxes and
  inverters beside the flops.
* The top of the vertical spine overfilled after the clock tree (7,910
  tracks), so a soft blockage covers its top 60 um.
* No engine pin had an access point for the router, because the engine
  columns were off the M5 track pitch. The columns now step by 0.432 um.
* The router took the notch as an obstruction and flagged 586 violations
  at the inner-edge pins, which now stand 0.1 um back from it.

With the final engine views the L is 371.088 x 567 um less a 135.648 x
171.72 um notch, 187,113 um2, with an 23.76 um vertical spine and 11.66 and
11.88 um channels. From the stage summaries (``build/jpe_top/*_summary.txt``)
and the flow's logs:

.. list-table::
   :header-rows: 1
   :widths: 20 10 18 20 16 16

   * - Stage
     - Time
     - Cells
     - Setup WNS / TNS at SS (ps)
     - Hold SS / FF (ps)
     - Overflow or DRC
   * - Placement
     - 29 s
     - 40,931, SLVT 0.7%
     - +28.7 / 0
     - +30.4 / --
     - 53 tracks
   * - Clock tree and repair
     - 46 s
     - +587 clock buffers
     - -18.1 / -249
     - +13.7 / +2.2
     - --
   * - Global route and hold repair
     - 33 s
     - +2,136
     - -37.9 / -6,346
     - -- / +8.7
     - 40, 98 after repair
   * - Detailed route
     - 58 s
     - --
     - --
     - --
     - 0 DRC, 0 antenna
   * - Fill, extraction, GDS
     - 41 s
     - 43,403, SLVT 1.9%
     - -9.7 / -277
     - +9.2 / +4.7
     - --

The scan chains are 32 of 1,828 to 1,829 flops (0.05% apart), and their
stitching is 2.7% of the signal wire. The sign-off command's early check on
this placement passes its placement, constrained, exceptions and sdc
checks, since the stitched chains now give the scan-port exceptions their
paths.

Setup misses by 9.7 ps on 70 endpoints. 67 paths run from
``m_axis_tready`` into the output stage, whose enable loads the 256-bit
output register: the sink's budget leaves about 300 ps inside the block,
and the 5% derates on the core tree's 496 ps of latency take about 50 ps
of it. The other three run from the collection slots to the packed beat.

The global-route stage no longer runs design or setup repair. There, design
repair added about 10,000 buffers and setup repair another 9,500 chasing
the ``m_axis_tready`` paths, which took the top to 63,370 cells, over its
limit of 60,000. Setup is repaired after the clock tree only, and the
route gate accepts up to 71.4 ps of estimated setup miss, because the
extracted timing came out 28 ps better than the global-route estimate.

What failed or was not checked
------------------------------

* Every overflow figure is a global-route estimate. 98 tracks remain over
  the router's 20% reserve after repair, none beyond the real tracks, and
  the detailed route closed clean.
* Placement and timing move with small changes: near-identical runs gave
  between 59 and 763 tracks of overflow.
* The first floorplan's placement summary and congestion map were not kept.
  Its +39 ps comes from the message of commit 6188a33, and
  ``runs/top_placed.png`` shows its placement.
* The top early check, run on the first floorplan, failed because two of
  its 25 timing exceptions (``constraints/top/func.sdc`` lines 84 and 86)
  matched no path, before the chains were stitched.
* The kit has no GDS of the fakeram macros, so they stay black boxes in
  both levels' GDS.
* The trials used an earlier engine abstract (182,781 um2 of L) and an
  earlier top RTL, so their figures compare with each other and not with
  the later runs.
