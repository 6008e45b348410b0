Runs
====

This folder keeps the table of the design's runs and a record of each run
that decided something, failed runs included. Every figure comes from the
files that the run wrote under ``build/``, which is not committed, so each
record names the file that a figure was read from.

Table of runs
-------------

The commit column names the commit whose RTL and scripts the run used. A run
marked "work tree" was made with scripts that were committed later, or that
are not committed yet. WNS and TNS are setup at SS. Hold is the worst hold
slack at FF where the run timed FF, and at SS otherwise. Placement and
synthesis figures use ideal clocks. Overflow is the global route's overflow
in tracks, and DRC is the router's violation count. A dash means that the
run did not measure the figure or that its file was not kept. The
synthesis and layout runs come first, by level, and then the check, bench
and sign-off runs, each group in the order in which its runs were made.

.. list-table::
   :header-rows: 1
   :widths: 22 12 7 17 7 8 7 8 6 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or cells
   * - Engine synthesis (`sizing <synthesis_and_sizing.rst>`_)
     - c9db9e5
     - engine
     - synthesis
     - -57.7
     - -2,098.5
     - --
     - --
     - --
     - 30,912 cells, 11,381 um2 with macros
   * - Top synthesis (`sizing <synthesis_and_sizing.rst>`_)
     - c9db9e5, work tree
     - top
     - synthesis
     - +33.6
     - 0.0
     - --
     - --
     - --
     - 31,964 cells, engines as black boxes
   * - Engine, first floorplan
     - 604d564
     - engine
     - placement, early check passes
     - --
     - --
     - --
     - --
     - --
     - 31,854 cells on rows
   * - Engine, abutting macros (`engine route <engine_route.rst>`_)
     - 604d564, work tree
     - engine
     - detailed route, 6 violations
     - +9.7
     - 0.0
     - +7.2
     - 0
     - 6
     - 34,175 cells
   * - Engine, macros 0.48 um apart, earlier RTL
     - 2199480, work tree
     - engine
     - routed, views for the top
     - +20.2
     - --
     - +7.3
     - --
     - 0
     - 36,017 cells, 19,288 um2 outline
   * - Engine placement (`engine placement <engine_placement.rst>`_)
     - 2199480
     - engine
     - placement, scan stitched
     - -13.2
     - -44.4
     - --
     - --
     - --
     - 33,089 cells, 65.7% utilization
   * - Engine clock tree, same run
     - 2199480
     - engine
     - clock tree and repair
     - +22.2
     - 0.0
     - +6.9
     - --
     - --
     - 35,079 cells
   * - Engine global route, same run
     - 2199480
     - engine
     - global route and repair
     - +11.1
     - 0.0
     - +8.1
     - 0
     - --
     - 35,533 cells
   * - Engine final, same run (`engine route <engine_route.rst>`_)
     - 2199480
     - engine
     - detailed route, fill, extraction
     - +18.7
     - 0.0
     - +7.8
     - 0
     - 0
     - 35,533 cells, 19,213 um2 outline
   * - Top trial, density 0.75 (`top placement <top_placement.rst>`_)
     - 6188a33, work tree
     - top
     - placement, global route
     - +6.0
     - 0.0
     - +21.2
     - 29,300
     - --
     - 40,374 cells
   * - Top trial, density 0.35
     - 6188a33, work tree
     - top
     - placement, global route
     - -8.8
     - -8.8
     - +21.8
     - 6,229
     - --
     - 41,388 cells
   * - Top trial, density 0.25
     - 6188a33, work tree
     - top
     - placement, global route
     - -72.0
     - -2,811.2
     - +21.9
     - 15,217
     - --
     - 42,169 cells
   * - Top trial, no M2 to M7 supply via stack
     - 6188a33, work tree
     - top
     - placement, global route
     - +2.8
     - 0.0
     - +21.8
     - 6,441
     - --
     - 41,098 cells
   * - Top trial, soft blockages, density 0.35
     - 6188a33, work tree
     - top
     - placement, global route
     - -54.1
     - -5,849.1
     - +21.4
     - 6,033
     - --
     - 42,132 cells
   * - Top trial, soft blockages, density 0.55
     - 6188a33, work tree
     - top
     - placement, global route
     - +63.1
     - 0.0
     - +21.7
     - 7,705
     - --
     - 41,313 cells
   * - Top trial, south-west engine on the west trunk
     - 6188a33, work tree
     - top
     - placement, global route
     - +61.9
     - 0.0
     - +22.8
     - 442
     - --
     - 41,911 cells
   * - Top placement, first floorplan (`top placement <top_placement.rst>`_)
     - 6188a33
     - top
     - placement, global route
     - +39
     - --
     - --
     - 6,383
     - --
     - --
   * - Top placement, credits registered at the engines
     - c9db9e5, work tree
     - top
     - placement, scan stitched, global route
     - +22.8
     - 0.0
     - +27.7
     - 2,346
     - --
     - 42,573 cells, 188,043 um2 L
   * - Top trial, datapath bands
     - c9db9e5, work tree
     - top
     - placement, global route
     - -44.6
     - -7,252.8
     - +27.4
     - 27
     - --
     - 40,210 cells
   * - Top placement, bands on the final engine views
     - c9db9e5, work tree
     - top
     - placement, scan stitched, global route
     - +26.3
     - 0.0
     - +27.6
     - 763
     - --
     - 39,684 cells, 187,382 um2 L
   * - Top placement, later run of the same flow
     - c9db9e5, work tree
     - top
     - placement, scan stitched, global route
     - +56.9
     - 0.0
     - +27.2
     - 60
     - --
     - 40,899 cells, 187,382 um2 L
   * - Top layout to GDS (`top placement <top_placement.rst>`_)
     - 7895a19, RTL of 24efc9b
     - top
     - routed, GDS
     - -9.7
     - -277.2
     - +4.7
     - 98
     - 0
     - 43,403 cells
   * - Top, grid fix and ECO (`top sign-off <top_signoff.rst>`_)
     - 5bcd1d6
     - top
     - routed, ECO, GDS
     - -30.5
     - -1,644.6
     - +1.4
     - 160
     - 0
     - 52,321 cells
   * - Top, output skid buffer and test mode (`second pass <top_second_pass.rst>`_)
     - e1e4b10
     - top
     - routed, ECO, GDS
     - +1.2
     - 0.0
     - +5.6
     - 35
     - 0
     - 45,530 cells
   * - Top, scan clock repeaters and hold after route (`second pass <top_second_pass.rst>`_)
     - 8ceeabc
     - top
     - routed, ECO, GDS
     - -2.6
     - -3.8
     - +5.4
     - 160
     - 0
     - 45,937 cells
   * - Top, port buffers put back (`second pass <top_second_pass.rst>`_)
     - fec9f87
     - top
     - routed, ECO, GDS
     - -2.4
     - -3.6
     - +5.4
     - 160
     - 0
     - 45,941 cells
   * - Top trial, 78 nm cut pitch on the rail stacks (`second pass <top_second_pass.rst>`_)
     - fec9f87, work tree
     - top
     - routed, ECO, 12 router violations
     - +15.3
     - 0.0
     - +9.6
     - 41
     - 12
     - 44,432 cells
   * - Engine, frozen outline and M5 straps every 2.16 um (`closure pass <closure_pass.rst>`_)
     - 06bd308
     - engine
     - GDS and views
     - +19.4
     - 0.0
     - +7.7
     - 0
     - 0
     - 35,650 cells
   * - Top layout C, engine start from the estimate (`closure pass <closure_pass.rst>`_)
     - work tree
     - top
     - routed, ECO
     - +2.4
     - 0.0
     - +8.4
     - --
     - 0
     - 42,650 cells
   * - Top layout D, the view's whole gap (`closure pass <closure_pass.rst>`_)
     - work tree
     - top
     - stopped at the route gate, -78.2 ps at global route
     - --
     - --
     - --
     - --
     - --
     - --
   * - Top layout E, the view's whole gap on the final engine (`closure pass <closure_pass.rst>`_)
     - work tree
     - top
     - routed, ECO
     - +4.3
     - 0.0
     - +8.8
     - --
     - 0
     - 43,348 cells
   * - Top layout F, half the view's gap (`closure pass <closure_pass.rst>`_)
     - 1bfcd21
     - top
     - routed, ECO
     - +6.4
     - 0.0
     - +8.7
     - 20
     - 0
     - 42,317 cells
   * - Top layout G, grid for peak load (`closure pass <closure_pass.rst>`_)
     - 5829cb0
     - top
     - routed, ECO
     - +11.6
     - 0.0
     - +8.8
     - 7
     - 0
     - 42,521 cells
   * - Top layout H, input paths to the flat mean (`closure pass <closure_pass.rst>`_)
     - 80b6e41
     - top
     - routed, ECO
     - +16.5
     - 0.0
     - +8.8
     - 7
     - 0
     - 42,519 cells
   * - Top layout I, input drivers at the spine's foot (`release record <release.rst>`_)
     - f077689 (first form), work tree
     - top
     - routed, ECO
     - +5.3
     - 0.0
     - +9.0
     - --
     - 0
     - 44,221 cells
   * - Top layout J, ports held to the flat reference (`release record <release.rst>`_)
     - 2cf446e
     - top
     - routed, ECO
     - +5.0
     - 0.0
     - +7.0
     - 28
     - 0
     - 41,933 cells
   * - Top layout K1, engine clock start measured, first form (`top setup closure <top_setup_closure.rst>`_)
     - fa3ff7a (first form), work tree
     - top
     - routed, ECO (-18.0 ps before it)
     - +10.5
     - 0.0
     - +7.3
     - --
     - 0
     - --
   * - Top layout K, setup repaired on the global routes (`top setup closure <top_setup_closure.rst>`_)
     - fa3ff7a
     - top
     - routed, ECO (+13.7 ps before it)
     - +13.7
     - 0.0
     - +9.3
     - 16
     - 0
     - 41,735 cells
   * - Top probe, placement density 0.56, not committed (`top setup closure <top_setup_closure.rst>`_)
     - fa3ff7a, scratch copy
     - top
     - routed, ECO (-0.0 ps before it)
     - -0.0
     - 0.0
     - +8.8
     - 32
     - 0
     - 43,511 cells
   * - Top layout J's routed database, the new ECO stage, one round (`top setup closure <top_setup_closure.rst>`_)
     - fa3ff7a scripts
     - top
     - ECO trial, not kept
     - -13.0
     - -20.6
     - +9.2
     - --
     - 0
     - --
   * - Top layout J's routed database, the router's own routed repair (`top setup closure <top_setup_closure.rst>`_)
     - work tree
     - top
     - repair trial, not kept (1,522 crosstalk buffers)
     - -6.8
     - -58.5
     - +9.3
     - --
     - --
     - 43,469 cells
   * - Engine early check
     - 604d564
     - engine
     - sign-off early check, PARTIAL, every check passes
     - --
     - --
     - --
     - --
     - --
     - --
   * - Top early check
     - 6188a33
     - top
     - sign-off early check, FAIL on 2 of 25 exceptions
     - --
     - --
     - --
     - --
     - --
     - --
   * - Bench bring-up (`bench bring-up <bench_bringup.rst>`_)
     - 5718385
     - top
     - bench on RTL, 1 of 10 runs pass
     - --
     - --
     - --
     - --
     - --
     - --
   * - Own checks
     - db3f7e5
     - both
     - 5 of 7 checks pass
     - --
     - --
     - --
     - --
     - --
     - 330,709 cells at 8 engines
   * - Engine sign-off, earlier layout
     - 2199480, work tree
     - engine
     - sign-off FAIL, 20 checks pass, 8 fail
     - +20.2
     - --
     - +7.3
     - --
     - 0
     - 31,557 cells synthesized
   * - Engine equivalence check, earlier layout
     - 8a1ee91, work tree
     - engine
     - inconclusive after 410 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine equivalence check, rebuilt engine
     - 8a1ee91, work tree
     - engine
     - equivalent, 26 s
     - --
     - --
     - --
     - --
     - --
     - 37,014 cells
   * - Top equivalence check, placed netlist
     - 8a1ee91, work tree
     - top
     - equivalent, 14 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - Bench check in sign-off (`bench bring-up <bench_bringup.rst>`_)
     - 918f5f9
     - top
     - bench on RTL, 10 of 10 runs pass
     - --
     - --
     - --
     - --
     - --
     - --
   * - Top coverage and mutants (`mutants <mutants_base_run.rst>`_)
     - 918f5f9, work tree
     - top
     - coverage passes, mutants base run fails
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine gate-level runs from random states (`gate-level <gate_level_start.rst>`_)
     - 918f5f9, work tree
     - engine
     - 0 of 20 runs pass
     - --
     - --
     - --
     - --
     - --
     - --
   * - Top mutants, macro wrappers kept (`mutants <mutants_base_run.rst>`_)
     - c9db9e5, work tree
     - top
     - mutants base run fails
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine sign-off (`engine sign-off <engine_signoff.rst>`_)
     - c9db9e5
     - engine
     - sign-off FAIL, open items listed
     - +23.3
     - --
     - +7.4
     - --
     - 0
     - 35,533 cells placed
   * - Top sign-off (`top sign-off <top_signoff.rst>`_)
     - 7895a19 layout
     - top
     - sign-off FAIL, 19 checks pass
     - +8.0
     - --
     - -276.5 (test mode)
     - --
     - --
     - 43,403 cells
   * - Top sign-off, slack, electrical and clocks (`second pass <top_second_pass.rst>`_)
     - e1e4b10 layout
     - top
     - PARTIAL; slack passes, slew 0.332 ns on scan_clk
     - +21.2
     - --
     - +1.8
     - --
     - --
     - 45,530 cells
   * - Top second whole sign-off (`second pass <top_second_pass.rst>`_)
     - 8ceeabc layout
     - top
     - sign-off FAIL, 23 checks pass; stale rows, drc, electrical, levels, record
     - +11.9
     - --
     - +5.2
     - --
     - --
     - 45,937 cells
   * - Top third whole sign-off (`second pass <top_second_pass.rst>`_)
     - fec9f87 layout
     - top
     - sign-off OPEN, 28 checks pass; drc and levels open on listed rows
     - +12.0
     - --
     - +5.2
     - --
     - --
     - 45,941 cells

   * - Engine whole sign-off, peak activity, first M5 pitch (`closure pass <closure_pass.rst>`_)
     - 9f83c4e layout
     - engine
     - FAIL on ir, 0.425% and 0.449%
     - +19.8
     - --
     - +7.0
     - --
     - --
     - 35,940 cells
   * - Engine whole sign-off (`closure pass <closure_pass.rst>`_)
     - 06bd308 layout
     - engine
     - sign-off PASS, 28 checks
     - +23.5
     - --
     - +7.2
     - --
     - --
     - 35,650 cells
   * - Top whole sign-off, layout F (`closure pass <closure_pass.rst>`_)
     - 1bfcd21 layout
     - top
     - FAIL on ir (2.42%, 3.58%) and electrical; drc and levels pass
     - +20.3
     - --
     - +8.4
     - --
     - --
     - 42,317 cells
   * - Top whole sign-off, layout H (`closure pass <closure_pass.rst>`_)
     - 80b6e41 layout
     - top
     - FAIL on electrical alone, 28 checks pass; ir 1.69% and 1.44%
     - +12.8
     - --
     - +8.5
     - --
     - --
     - 42,519 cells
   * - Top electrical and slack, layout I (`release record <release.rst>`_)
     - f077689 (first form), work tree
     - top
     - sign-off --only electrical,slack: FAIL, one scan branch 0.604 ns, setup -6.8 ps
     - -6.8
     - -9.7
     - +8.5
     - --
     - --
     - --
   * - Top electrical and slack, layout J (`release record <release.rst>`_)
     - 2cf446e
     - top
     - sign-off --only electrical,slack: both pass (pending row to remove)
     - +13.0
     - --
     - +6.2
     - --
     - --
     - 41,933 cells
   * - Top whole sign-off with --record, layout J (`release record <release.rst>`_)
     - a0e0ef0, clean clone
     - top
     - FAIL on levels alone (no engine run in that build yet), 27 checks pass
     - +13.0
     - --
     - +6.2
     - --
     - --
     - 41,933 cells
   * - Engine release run (`release record <release.rst>`_)
     - a0e0ef0, clean clone
     - engine
     - signoff --release: SIGNOFF PASS, 29 checks
     - +23.5
     - --
     - +7.2
     - --
     - --
     - 35,650 cells
   * - Top power and IR with --record (`release record <release.rst>`_)
     - a0e0ef0, clean clone
     - top
     - signoff --only power,ir: PARTIAL, both pass; 341.6 mW
     - --
     - --
     - --
     - --
     - --
     - --
   * - Top release run, release 1.0 (`release record <release.rst>`_)
     - 9cc6e86
     - top
     - signoff --release: SIGNOFF PASS, 30 checks; ir 1.48% and 1.65%
     - +13.0
     - --
     - +6.2
     - --
     - --
     - 41,933 cells
   * - Top electrical and slack, layout K (`top setup closure <top_setup_closure.rst>`_)
     - fa3ff7a
     - top
     - sign-off --only slack,electrical: both pass, worst slew 0.3165 ns against 0.3199 ns
     - +18.4
     - --
     - +8.4
     - --
     - --
     - 41,735 cells
   * - Top whole sign-off with --record, layout K (`top setup closure <top_setup_closure.rst>`_)
     - fa3ff7a
     - top
     - SIGNOFF PASS, 29 checks; ir 1.50% and 1.68%; 341.5 mW
     - +18.4
     - --
     - +8.4
     - --
     - --
     - 41,735 cells
   * - Top mutants before the search case (`survivors <mutants_survivors.rst>`_)
     - 367d21b
     - top
     - mutants 26 of 30 and 16 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - Top mutants with the search case (`survivors <mutants_survivors.rst>`_)
     - 5f4deb6
     - top
     - mutants 26 of 30 and 17 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine mutants before the search case (`survivors <mutants_survivors.rst>`_)
     - 367d21b
     - engine
     - mutants 27 of 30 and 16 of 20
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine mutants with the search case (`survivors <mutants_survivors.rst>`_)
     - 5f4deb6
     - engine
     - mutants 28 of 30 and 17 of 20
     - --
     - --
     - --
     - --
     - --
     - --

   * - Top, held inputs spaced on M7, K's placement (`release 1.1 <release_1_1.rst>`_)
     - bf4a708
     - top
     - ECO stage; slack and electrical pass
     - +10.4
     - 0.0
     - 9.0
     - 2
     - 0
     - --
   * - Top layout L, density 0.55 (`release 1.1 <release_1_1.rst>`_)
     - 37ce63c
     - top
     - ECO stage; slack and electrical pass
     - +15.7
     - 0.0
     - 8.6
     - 3
     - 0
     - 42,330 cells
   * - Top, density 0.56 on layout L's scripts (`release 1.1 <release_1_1.rst>`_)
     - 37ce63c
     - top
     - ECO stage
     - +6.7
     - 0.0
     - 9.1
     - 1
     - 0
     - 44,079 cells
   * - CI, clean clone (`release 1.1 <release_1_1.rst>`_)
     - b574e73
     - both
     - ``.ci/run`` passes in 1,937 s
     - --
     - --
     - --
     - --
     - --
     - --

   * - Release 1.1, top record run (`release 1.1 <release_1_1.rst>`_)
     - b574e73
     - top
     - SIGNOFF PASS, 29 checks
     - +23.6
     - 0.0
     - 8.3
     - --
     - 0
     - 42,330 cells
   * - Release 1.1, engine release run (`release 1.1 <release_1_1.rst>`_)
     - 65aa073
     - engine
     - SIGNOFF PASS, 29 checks
     - +23.5
     - 0.0
     - 7.2
     - --
     - 0
     - 35,650 cells
   * - Release 1.1, top release run (`release 1.1 <release_1_1.rst>`_)
     - 65aa073
     - top
     - SIGNOFF PASS, 30 checks, the record compared
     - +23.6
     - 0.0
     - 8.3
     - --
     - 0
     - 42,330 cells
   * - Engine ECO on release 1.1's routed engine (`release 1.2 <release_1_2.rst>`_)
     - 975b1fb
     - engine
     - ECO route and final
     - +11.3
     - 0.0
     - 7.7
     - --
     - 0
     - 35,647 cells
   * - Top on the ECO'd engine views (`release 1.2 <release_1_2.rst>`_)
     - 7f4d2cb
     - top
     - retime, layout L unchanged
     - +15.7
     - 0.0
     - 8.6
     - --
     - 0
     - 42,330 cells
   * - CI, clean clone (`release 1.2 <release_1_2.rst>`_)
     - 5709ba7
     - both
     - ``.ci/run`` passes in 2,836 s, beside a sign-off run
     - --
     - --
     - --
     - --
     - --
     - --
   * - Release 1.2, engine record run (`release 1.2 <release_1_2.rst>`_)
     - 6f35a20
     - engine
     - SIGNOFF PASS, 29 checks
     - +23.5
     - 0.0
     - 7.2
     - --
     - 0
     - 35,647 cells
   * - Release 1.2, top record run (`release 1.2 <release_1_2.rst>`_)
     - 6f35a20
     - top
     - SIGNOFF PASS, 30 checks
     - +23.6
     - 0.0
     - 8.3
     - --
     - 0
     - 42,330 cells
   * - Release 1.2, engine release run (`release 1.2 <release_1_2.rst>`_)
     - 059ce85
     - engine
     - SIGNOFF PASS, 30 checks, the record compared
     - +23.5
     - 0.0
     - 7.2
     - --
     - 0
     - 35,647 cells
   * - Release 1.2, top release run (`release 1.2 <release_1_2.rst>`_)
     - 059ce85
     - top
     - SIGNOFF PASS, 31 checks, the record compared
     - +23.6
     - 0.0
     - 8.3
     - --
     - 0
     - 42,330 cells
   * - CI, clean clone on an idle machine (`release 1.3 <release_1_3.rst>`_)
     - bb7287a
     - both
     - ``.ci/run`` passes in 2,092 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine from the RTL with spares, release build (`release 1.3 <release_1_3.rst>`_)
     - 80f88da
     - engine
     - final, GDS and views
     - +13.7
     - 0.0
     - 6.7
     - --
     - 0
     - 35,342 cells (551 spare)
   * - Top with spares, release build (`release 1.3 <release_1_3.rst>`_)
     - f269bfd
     - top
     - routed, ECO, GDS
     - +9.6
     - 0.0
     - 8.3
     - --
     - 0
     - 45,673 cells (1,344 spare)
   * - Top, second placement at density 0.56 (`release 1.3 <release_1_3.rst>`_)
     - f269bfd
     - top
     - routed, ECO (+12.1 ps before it)
     - +11.8
     - 0.0
     - 8.7
     - --
     - 0
     - 45,578 cells
   * - Top record run with the first release layout (`release 1.3 <release_1_3.rst>`_)
     - 5628ce7
     - top
     - SIGNOFF FAIL, ir (VSS 2.04%)
     - --
     - --
     - --
     - --
     - 0
     - 43,941 cells
   * - Release 1.3, engine record run (`release 1.3 <release_1_3.rst>`_)
     - 80f88da
     - engine
     - SIGNOFF PASS, 28 checks
     - +16.9
     - 0.0
     - 6.8
     - --
     - 0
     - 35,342 cells
   * - Release 1.3, top record run (`release 1.3 <release_1_3.rst>`_)
     - f269bfd
     - top
     - SIGNOFF PASS, 29 checks
     - 19.2
     - 0.0
     - 8.3
     - --
     - 0
     - 45,673 cells
   * - Release 1.3, engine release run (`release 1.3 <release_1_3.rst>`_)
     - 4af66cb
     - engine
     - SIGNOFF PASS, 29 checks, the record compared
     - +16.9
     - 0.0
     - 6.8
     - --
     - 0
     - 35,342 cells
   * - Release 1.3, top release run (`release 1.3 <release_1_3.rst>`_)
     - 4af66cb
     - top
     - SIGNOFF PASS, 30 checks, the record compared
     - 19.2
     - 0.0
     - 8.3
     - --
     - 0
     - 45,673 cells
   * - Engine from the RTL, release build (`release 1.4 <release_1_4.rst>`_)
     - 0e47fbf
     - engine
     - final, GDS and views
     - +19.8
     - 0.0
     - 7.3
     - --
     - 0
     - 35,871 cells (580 spare)
   * - Top, port synchronizers at the core synchronizer (`release 1.4 <release_1_4.rst>`_)
     - work tree
     - top
     - global route, stopped (setup miss over 71.4 ps)
     - -86.2
     - -629.0
     - 8.1
     - 2
     - --
     - 43,874 cells
   * - Top, each port synchronizer free (`release 1.4 <release_1_4.rst>`_)
     - work tree
     - top
     - global route, stopped
     - -78.3
     - -678.7
     - --
     - --
     - --
     - --
   * - Top, synchronizers at their pins, release build (`release 1.4 <release_1_4.rst>`_)
     - 0e47fbf
     - top
     - routed, ECO, GDS
     - +10.9
     - 0.0
     - 8.6
     - --
     - 0
     - 43,999 cells (1,358 spare)
   * - Top record run of that top (`release 1.4 <release_1_4.rst>`_)
     - 0e47fbf
     - top
     - SIGNOFF FAIL, levels (the engine's run judged another build's GDS)
     - +10.3
     - 0.0
     - 8.3
     - --
     - 0
     - 43,999 cells
   * - Top, lockup latches at their clocking flops (`release 1.4 <release_1_4.rst>`_)
     - 3ec2210
     - top
     - routed, ECO, GDS
     - +11.6
     - 0.0
     - 7.5
     - --
     - 0
     - 42,884 cells
   * - Top, ECO holding ports to the flat check, release build (`release 1.4 <release_1_4.rst>`_)
     - 8cc81ad
     - top
     - routed, ECO, GDS
     - +11.6
     - 0.0
     - 3.3
     - --
     - 0
     - 42,884 cells (1,358 spare)
   * - Release 1.4, engine record run (`release 1.4 <release_1_4.rst>`_)
     - 0e47fbf
     - engine
     - SIGNOFF PASS, 28 checks
     - +23.8
     - 0.0
     - 7.9
     - --
     - 0
     - 35,871 cells
   * - Release 1.4, engine release run (`release 1.4 <release_1_4.rst>`_)
     - 0e47fbf
     - engine
     - SIGNOFF PASS, 29 checks, the record compared
     - +23.8
     - 0.0
     - 7.9
     - --
     - 0
     - 35,871 cells
   * - Release 1.4, top record run (`release 1.4 <release_1_4.rst>`_)
     - 8cc81ad
     - top
     - SIGNOFF PASS, 29 checks
     - +20.2
     - 0.0
     - 3.3
     - --
     - 0
     - 42,884 cells
   * - Release 1.4, top release run (`release 1.4 <release_1_4.rst>`_)
     - 3a64da9
     - top
     - SIGNOFF PASS, 30 checks, the record compared
     - +20.2
     - 0.0
     - 3.3
     - --
     - 0
     - 42,884 cells
   * - Engine synthesis, path list rebuilt at reset (`release 1.5 <release_1_5.rst>`_)
     - a06b5dc
     - engine
     - synthesis
     - -57.8
     - -1,553.1
     - --
     - --
     - --
     - 31,700 cells, 11,450 um2 with macros
   * - Engine floorplan of that netlist (`release 1.5 <release_1_5.rst>`_)
     - cca2611
     - engine
     - floorplan, stopped (core two grid steps over the frozen width)
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine from the RTL, release build (`release 1.5 <release_1_5.rst>`_)
     - a06b5dc
     - engine
     - final, GDS and views
     - +22.3
     - 0.0
     - 8.5
     - --
     - 0
     - 37,354 cells (609 spare)
   * - Top on the new engine views, release build (`release 1.5 <release_1_5.rst>`_)
     - a06b5dc
     - top
     - routed, ECO, GDS; flat check hold -1.6 ps at FF
     - +19.8
     - 0.0
     - 9.5
     - --
     - 0
     - 43,314 cells (1,358 spare)
   * - Top, ECO holding the TAP inputs to the flat check, release build (`release 1.5 <release_1_5.rst>`_)
     - 736eb69
     - top
     - routed, ECO, GDS
     - +19.8
     - 0.0
     - 9.5
     - --
     - 0
     - 43,366 cells (1,358 spare)
   * - Release 1.5, engine record run (`release 1.5 <release_1_5.rst>`_)
     - a06b5dc
     - engine
     - SIGNOFF PASS, 28 checks
     - +26.3
     - 0.0
     - 8.6
     - --
     - 0
     - 37,354 cells
   * - Release 1.5, top record run (`release 1.5 <release_1_5.rst>`_)
     - 736eb69
     - top
     - SIGNOFF PASS, 29 checks
     - +23.0
     - 0.0
     - 9.4
     - --
     - 0
     - 43,366 cells
   * - Release 1.5, engine release run (`release 1.5 <release_1_5.rst>`_)
     - 939fcea
     - engine
     - SIGNOFF PASS, 29 checks, the record compared
     - +26.3
     - 0.0
     - 8.6
     - --
     - 0
     - 37,354 cells
   * - Release 1.5, top release run (`release 1.5 <release_1_5.rst>`_)
     - 939fcea
     - top
     - SIGNOFF PASS, 30 checks, the record compared
     - +23.0
     - 0.0
     - 9.4
     - --
     - 0
     - 43,366 cells
   * - Bench, BIST length in ``tap`` (`BIST length <bist_length.rst>`_)
     - c411abe
     - top
     - 12 of 12 runs pass; 2,581.9 clk cycles to BIST_BUSY low
     - --
     - --
     - --
     - --
     - --
     - --
   * - Engine whole run with that bench (`BIST length <bist_length.rst>`_)
     - c411abe
     - engine
     - SIGNOFF PASS, 29 checks, the record compared
     - +26.3
     - 0.0
     - 8.6
     - --
     - 0
     - 37,354 cells
   * - Top whole run with that bench (`BIST length <bist_length.rst>`_)
     - c411abe
     - top
     - SIGNOFF PASS, 30 checks, the record compared
     - +23.0
     - 0.0
     - 9.4
     - --
     - 0
     - 43,366 cells

Records
-------

* `First synthesis and the engine count <synthesis_and_sizing.rst>`_
* `Engine placement <engine_placement.rst>`_
* `Engine route and the macro spacing <engine_route.rst>`_
* `Top placement and its overflow <top_placement.rst>`_
* `Top sign-off <top_signoff.rst>`_
* `Bench bring-up <bench_bringup.rst>`_
* `Gate-level runs from a random start state <gate_level_start.rst>`_
* `Mutants base run <mutants_base_run.rst>`_
* `Engine sign-off <engine_signoff.rst>`_
* `Top second pass: test mode, output stage and second whole run <top_second_pass.rst>`_
* `Closure pass: grid, engine clock start, peak load and the whole runs <closure_pass.rst>`_
* `Closure of the last classes and release 1.0 <release.rst>`_
* `Top setup before the ECO stage, layouts K1 and K <top_setup_closure.rst>`_
* `Mutant survivors <mutants_survivors.rst>`_
* `Release 1.1: engine feed, placement margin, CI time and scripts <release_1_1.rst>`_
* `Release 1.2: DECIMAL64 rounding as a functional ECO <release_1_2.rst>`_
* `Release 1.3: full-layer revision with spare cells and a metal-programmable version <release_1_3.rst>`_
* `Release 1.4: core-reset faults mended, both levels laid out again <release_1_4.rst>`_
* `Release 1.5: the path list rebuilt after a core reset <release_1_5.rst>`_
* `BIST length in the bench <bist_length.rst>`_

Pictures
--------

The pictures are generated files. Each is drawn by a make target of the
flow and then reduced to half its width by ``runs/shrink_picture.py``, which
averages blocks of pixels and writes a palette PNG, so that the copies here
stay under 300 KB. The congestion map is small enough to be copied as it is.
To renew a picture, run its target and then the script, for example::

    make engine-picture
    python3 runs/shrink_picture.py build/jpe_engine/jpe_engine_final.png runs/engine_final.png

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Generated by
   * - ``engine_placed.png``
     - Engine placement of the first floorplan, with abutting window macros
     - ``make engine-picture`` at commit 604d564, reduced
   * - ``engine_final.png``
     - Engine final layout of commit 06bd308, macros 0.48 um apart
     - ``make engine-picture``, reduced
   * - ``engine_eco.png``
     - Engine placement after the release 1.2 ECO, its 104 new cells in red
     - ``make engine-eco-picture`` at commit 5709ba7, reduced
   * - ``engine_spares.png``
     - Engine placement of release 1.3 with its 29 spare groups in red
     - ``make engine-spare-picture`` on release 1.3's build, reduced
   * - ``top_spares.png``
     - Top placement of release 1.3 with its 96 spare groups in red and
       the revision cells in blue
     - ``make top-spare-picture`` on release 1.3's build, reduced
   * - ``top_final_1_3.png``
     - Routed top of release 1.3 after the ECO stage
     - ``make top-picture`` on release 1.3's build, reduced
   * - ``top_final_1_4.png``
     - Routed top of release 1.4 after the ECO stage
     - ``make top-picture`` on release 1.4's build, reduced
   * - ``top_final_1_5.png``
     - Routed top of release 1.5 after the ECO stage
     - ``make top-picture`` on release 1.5's build, reduced
   * - ``top_placed.png``
     - Top placement of the first floorplan (the run with 6,383 tracks of
       overflow)
     - ``make top-picture`` at commit 6188a33, reduced
   * - ``top_final.png``
     - Routed top after the ECO stage, layout L of commit 37ce63c, with the
       spaced M7 inputs of engines 6 and 7 over engines 2 and 4 (release
       1.0 has layout J in its own commit)
     - ``make top-picture``, reduced
   * - ``top_congestion.png``
     - Global-route congestion map of the top, layout L of commit
       37ce63c, 3 tracks over the 20% reserve, none beyond the real tracks
     - ``make top-groute``, copied
   * - ``top_congestion_placed.png``
     - Congestion map of the top placement on the final engine views, with
       763 tracks of overflow
     - ``make top-route-estimate``, copied

Sign-off record
---------------

``runs/signoff.csv`` holds the main figures of each level as the sign-off
command recorded them with ``--record``. The sign-off command's record check
compares every later run with it. The file is written only by that command
and is committed as written.
