Top sign-off
============

The first whole sign-off run of the top read the routed layout of commit
7895a19, with the RTL of commits 39afab4 and 24efc9b, and took 110 minutes
on eight cores, most of them in DRC (563 windows). It ended in SIGNOFF FAIL
with 19 checks passing. Every failure was then traced to its cause, and
the list below gives what each one led to.

::

    SIGNOFF FAIL jpe_top (not signed off): 19 passed; failed: equiv, rtl, structure,
      crossings, ir, drc, lvs, slack, electrical, levels

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Finding
     - Action
   * - structure
     - 38 lockup latches and 29 AHB-Lite inputs that the slave does not
       read (``haddr[31:12]``, ``htrans[0]``, ``hburst``, ``hprot``,
       ``hmastlock``) were not listed
     - listed with their reasons; the check passes when run alone
   * - crossings
     - the scan-input crossing entry matched nothing once the inserted-scan
       entry held the chains
     - entry removed; passes when run alone
   * - equiv, rtl
     - the engines' ``scan_in`` pins, stitched after synthesis, differ from
       the tied pins of the synthesized netlist
     - held at 0 for the functional comparison; equiv passes when run
       alone
   * - ir
     - VDD 16.15% (113 mV at 237.8, 395.0 um), VSS 3.79% (26.5 mV at
       237.8, 4.9 um), against 2.0%
     - grid fixed (commit 5bcd1d6): 1.47% and 1.49% on a rerouted copy
   * - drc, lvs
     - the six mirrored engines stood one engine height below their
       places in the GDS, so their layout overlapped the top's cells
       (41 rules, 49,103 LIG.LISD.S.9A markers near y = 174 um)
     - GDS merge fixed (commit d7694e2); not yet rerun
   * - slack
     - func setup passed at SS (+8.0 ps); test mode missed hold by up to
       276 ps at SS, removal at the core reset synchronizer by 89 ps and
       output hold on ``hrdata`` by 152 ps
     - open, see below
   * - electrical
     - slew 0.388 ns at ``g_engine[6].u_engine/in_valid`` (limit 0.320 ns);
       ``scan_clk`` has no port buffer
     - a fix was tried and not taken, see below
   * - levels
     - the engine's report came from an interrupted run
     - engine rerun

Checks that passed include the bench (11 runs), coverage, mutants (26 of
30, 16 of 20), gate-level runs on the synthesized and final netlists (22
of 22), placement, grid, macros, parasitics, corners, power (217 mW on the
workload at TT), routing, clocks and all constraint checks. The run's
figures are in ``runs/signoff.csv``.

Test-mode hold
--------------

In test mode the clock multiplexers put ``scan_clk`` on the core and fabric
trees, so paths between the two domains, asynchronous in func mode, are
timed on one clock, and the flow repairs hold in func mode only. A stage
that read the test-mode constraints and repaired hold after the tree added
9,930 buffers before it stopped, and global route then showed func setup at
-174 ps. Balancing the two trees in test mode by a delay chain cost -164 ps
of func setup on ``hresetn`` to ``hrdata``. Copying the func bounds into the
test-mode session left 37 staging-register ends short and -212 ps of func
setup. 268 of the misses start at ``m_axis_tready``, whose test-mode input
holds no minimum delay. No version was kept. A repair that sees both modes
at once, or another arrangement of the clock multiplexers in test mode, is
still needed.

Layout after the fixes
----------------------

The grid and ECO changes were then run through the whole top flow. The
placement moves with small changes to the inputs, and this run came out
worse on setup than the one that sign-off read:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Setup WNS at SS (flow)
     - Hold SS / FF
     - Cells
   * - Read by the whole run (commit 7895a19)
     - -9.7 ps (sign-off: +8.0 ps)
     - +9.2 / +4.7 ps
     - 43,403
   * - Grid fix and ECO (commit 5bcd1d6)
     - -24.6 ps, -30.5 ps after the ECO
     - +16.1 / +1.4 ps
     - 52,321
   * - Grid fix with the slew and port-buffer change (not kept)
     - -3.8 ps, -0.9 ps after the ECO
     - -22.0 / -27.9 ps
     - 43,078

The committed layout routes with no router violation and meets hold, but
misses setup by 30.5 ps in the flow's timing, and sign-off has not judged
it. On the earlier layout, the ECO stage took setup from -9.7 to 0.0 ps on
a copy, with hold unchanged.

What was not checked
--------------------

* No whole run has read the layout after the grid, GDS and ECO changes.
  DRC and LVS on the fixed GDS, IR drop on the committed layout and the
  slack of the ECO are not measured by sign-off.
* The top's 217 mW and its IR drop are estimates, since the macros'
  power is only what their views state.
