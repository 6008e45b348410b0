Design review
=============

The plan was reviewed against the requirements before design work, and each
fault shown with a failing case was fixed in the plan. The table keeps every
finding with the test or run that covers it. Bench runs are named by their
``test=`` argument. The engine's release run of release 1.5, SIGNOFF
PASS with 29 checks, passes its bench check on eleven of them, on the RTL
and on its netlists. The top's bench check on all twelve,
``test=test_mode`` included, is part of the top's release run of release
1.5. The runs record gives the layout runs named here.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - The cycle budget left out each column's scalar read. 24 levels at 5
       cycles and 8 reads at 3 give 144 cycles a document against 128, or
       about 889 beats per 1,000 cycles at eight engines.
     - high
     - Up to three walks of one document are in flight, one in each stage of
       the search loop. The budget is restated with the value and verify
       reads.
     - ``test=workload`` (``FIGURE beats_per_kcycle`` against the goal), and
       the level bound assertion in ``path_seq``
     - Closed. ``test=workload`` gives 1,000 beats per 1,000 cycles at
       eight engines, and no bench run stops on the level bound.
   * - DR-2
     - A four-key table at byte 8 or 40 of a row spans two rows, so a level
       took 9 cycles, or 12 when the key also spans rows, against at most 8.
     - high
     - Each macro of a buffer is an 8-byte lane with its own row address,
       and the lanes are rotated, so one read returns any 32 bytes from an
       8-byte boundary.
     - ``test=directed`` (tables, keys and scalars at every alignment), and
       the level bound assertion in ``path_seq``, which allows 8 cycles
     - Closed. ``test=directed`` passes in the engine's whole sign-off
       run.
   * - DR-3
     - Step key "user" matched entry "user_id" on the prefix alone. Keys
       "user_age" and "user_zip" share prefix and length, so verifying one
       candidate gave a false null and verifying four in turn took 15
       cycles.
     - high
     - Entries carry the key length. Candidates are the adjacent entries
       with equal prefix and length, whose key strings follow the table and
       are at most 22 bytes, so at most three back-to-back verify reads
       decide.
     - ``test=directed`` (short key against a longer one with the same
       prefix, two to four candidates, 22-byte key, table entry of length
       23)
     - Closed. ``test=directed`` passes in the engine's whole sign-off
       run.
   * - DR-4
     - ``s_axis_tkeep`` stopped at the top. An engine could not tell 8 KB and
       a null last beat from 8,224 bytes, and bytes past a partial last beat
       were read as data, letting X reach ``m_axis_tdata``.
     - high
     - Engine input ``in_bytes``. Null beats are dropped and can end a
       document, non-contiguous ``tkeep`` breaks it, and every offset and
       scalar end is checked against the length.
     - ``test=directed`` (8,192 and 8,193 bytes, one beat, null last beat,
       empty packet, non-contiguous ``tkeep``, offsets past the end)
     - Closed. ``test=directed`` passes in the engine's whole sign-off
       run.
   * - DR-5
     - BIST started with documents in flight zeroed the windows and the
       program under running walks, stalled ``collect`` for ever, and
       re-announced credits turned a count of 1 into 3.
     - high
     - The BIST request waits for a drained block. Credit counts are cleared
       and re-announced after BIST, a program-valid flag stops dealing until
       a new load, and a program write during BIST gets ERROR.
     - ``test=bist_traffic`` (MBIST_RUN in mid-traffic, reload, resume), with
       row order and content checked at the ports, and the BIST simulation
       on the final netlists
     - Closed. ``test=bist_traffic`` passes, and BIST passes on all 72
       macros of the final netlists. The credit count assertions were
       removed because they fired from a random start state, so credit
       counts are checked only through the rows.
   * - DR-6
     - With ``hresetn`` resynchronized, a write in the first cycle after
       reset was sampled while the fabric flops were still in reset and got
       OKAY without effect.
     - high
     - ``hresetn`` is the fabric flops' synchronous reset directly, with only
       the test-mode bypass in its wrapper.
     - ``test=ahb`` and ``test=reset_fabric`` (write and read in the first
       cycle after ``hresetn`` rises)
     - Closed. Both bench runs pass.
   * - DR-7
     - ``hresetn`` one ``hclk`` edge after a program word request made the
       core copy a cleared word and address, writing zeros to step 0 of every
       engine.
     - high
     - The word and its address sit in hold registers that no reset clears,
       loaded before the request rises, and the request falls only on the
       acknowledge. The outcome is done as issued or dropped.
     - ``test=reset_fabric`` (``hresetn`` at each cycle of a program word
       transfer) and ``test=reset_all``
     - Closed. Both bench runs pass.
   * - DR-8
     - With ``trst_n`` tied high the TAP has no power-up reset, so BIST could
       start under traffic and ``s_axis_tready`` was unknown.
     - medium
     - Integration must assert ``trst_n`` at power-up, and the core starts
       BIST only on a request edge seen after its own reset.
     - ``test=reset_tap``, and the four-state reset simulation (no unknown
       control output, no BIST start)
     - Closed: ``test=reset_tap`` passes, and the four-state reset
       simulation passes on the RTL and on the final netlists of the
       closure pass (layout F and its engine).
   * - DR-9
     - A cut of a 24 um horizontal spine west of the inner corner crossed
       about 950 top wires against about 656 usable tracks.
     - high
     - The spine is 40 um. The program is staged in the core domain at the
       inner corner, so only the 32-bit AHB word and its address cross it,
       and ``collect`` sits at the corner.
     - Top global route congestion map, committed in the run record
     - Closed by the released top's detailed route (layout L), which has
       0 router violations after its ECO stage. The committed global-route
       map is of layout L: 3 tracks over the router's 20% reserve, none
       beyond the real tracks.
   * - DR-10
     - With Liberty charging each macro whenever it is clocked, alternating
       bumps put the top drop near 3.6% against its share, and adding 3 and
       4 mW per macro on top of Liberty counted the macros twice.
     - high
     - Each wrapper gates its macro's clock with the enable, only 0.25 mW is
       added to the 64x256, the limit is shared as 2.0% top and 0.4% engine,
       and the top is fed at bump-sized points. The bump reading is settled
       by R2-5. The engine's M5 straps are at 2.16 um, half their first
       pitch, for the peak-load drop.
     - ``signoff`` ir at both levels on the steady window of ``test=peak``,
       and the project's ``ir-sum`` check that adds the two levels' drops
       per rail
     - Closed. Both levels' record runs and the ``ir-sum`` check pass
       within the shares, with the figures given in the specification,
       section Power grid and IR drop. Every figure is an estimate, since
       the macros' power is what their views state.
   * - DR-11
     - About five hold buffers on each of an engine's 856 SRAM inputs add
       about 4,300 cells after the clock tree, so eight engines place about
       378,000 cells and the sizing rule would pick seven after the floorplan
       was fixed for eight.
     - medium
     - ``NUM_ENGINES`` is set from a forecast of placed cells or from the
       engine's first placement, and the floorplan script places the
       package's engine count.
     - First synthesis record, with the first placement counts and the
       engine count decision
     - Closed. Every basis chooses eight engines, and ``NUM_ENGINES`` stays
       at 8. The current layouts hold 327,517 cells in all
       (8 x 35,650 + 42,317).

A second review of the plan worked five more cases through it. They are
resolved in the specification as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 28 34 18 14

   * - ID
     - Case
     - Resolution
     - Covered by
     - State
   * - R2-1
     - The key search relied on adjacent candidates, but a table sorted by
       plain byte order puts "price10" between "price1" and "price2".
     - The encoding's key order sorts by prefix, then length, then the
       remaining bytes, which keeps candidates adjacent. Every entry carries
       its key-string offset.
     - ``test=directed`` (case ``directed_keys``: "price1", "price10" and
       "price2" among "price", "prices", "price20" and "price100")
     - Closed. ``test=directed`` passes in the engine's whole sign-off
       run.
   * - R2-2
     - A program-valid flag set by a load could not tell a finished load
       from one cut by a reset, and a document waiting at the input could
       block a reload.
     - Program-valid is cleared by the first accepted word of a load and set
       only by COMMIT, which is refused after a reset or BIST. Words are
       accepted whenever no document is in an engine, because dealing stops
       while program-valid is 0. HOLD stops dealing for a reload under
       traffic.
     - ``test=ahb`` and ``test=bist_traffic``
     - Closed. Both bench runs pass.
   * - R2-3
     - A partial beat inside a document left the following bytes at the
       wrong offsets.
     - Only the last non-null beat can be partial. A partial beat followed
       by data makes the document broken, with an all-null row.
     - ``test=directed`` (case ``directed_stream``, with and without a null
       beat after the partial one)
     - Closed. ``test=directed`` passes in the engine's whole sign-off
       run.
   * - R2-4
     - The program request flop had no reset, so after ``hresetn`` a stale
       request could start a transfer.
     - ``hresetn`` clears the request flop, its minimum length covers a
       handshake round trip, and the fabric side sends no request until the
       synchronized acknowledge is low.
     - ``test=reset_fabric`` and ``test=reset_all``, and the gate-level runs
       from random start states
     - Closed. Both bench runs pass, on the RTL and on the engine's
       netlists in its whole sign-off run.
   * - R2-5
     - The power grid was designed for each rail on its own 50 um bump grid,
       a reading that the requirements do not support.
     - The grid is designed and signed off with power and ground bumps
       alternating on one 50 um grid. The denser reading is used only if
       the customer confirms it.
     - ``signoff`` ir and DRC at the top with those bump sources
     - The grid is designed for 36 VDD and 35 VSS bumps alternating on one
       50 um grid, each fed at three points on every M9 strap of its net
       under its pad. The
       rails now reach M7 through M5 and M6 straps with 78 nm cut pitches,
       which replaces the rail-to-M7 via stacks whose V6 cuts broke
       spacing. This is fixed in the grid, judged by the top's
       release run (release 1.1, layout L, SIGNOFF PASS).

A review of release 1.3's spare cell and revision plan worked cases
through the plan with the requirements alone. Its findings and their
resolution follow.

.. list-table::
   :header-rows: 1
   :widths: 6 28 34 18 14

   * - ID
     - Case
     - Resolution
     - Covered by
     - State
   * - R3-1
     - Version 4'h2 to 4'h3 to 4'h4 by metal alone fails if synthesis folds
       the constant into the IDCODE capture logic or a tie repair splits
       the pairs.
     - Both tie cells of every bit are kept through synthesis and carry
       the do-not-touch flag in layout. In the top netlist the four chosen
       cells drive 2 to 4 loads each and the other four none.
     - ``make equiv`` (top reference with the revision RTL model);
       ``test=tap``, ``test=ahb``
     - Closed
   * - R3-2
     - The layer on which a bit's value is chosen is not stated, so a
       version change may need more masks than the fix it comes with.
     - The bit's net reaches its cell through the router's lowest layers,
       and a change moves that net's last wire and via. No landing pad or
       fixed via layer is designed in.
     - Integration notes, section Spare cells and metal-only changes
     - Open
   * - R3-3
     - The ID register must read the same version as the TAP.
     - Both read ``{version, IDCODE[27:0]}``. The interface document says
       so, and the bench checks both paths against 4'h2.
     - ``test=tap``, ``test=ahb``, ``test=reset_all``
     - Closed
   * - R3-4
     - After a version change the netlist no longer matches the frozen
       RTL's constant.
     - The ECO's RTL patch sets the new value in ``jpe_pkg``, so the
       equivalence checks hold.
     - Integration notes, section The next ECO
     - Closed in the plan, not yet exercised
   * - R3-5
     - The incremental stage does not map new cells onto spares, so no
       metal-only fix can be made by the flow today.
     - Stated as work of the next ECO.
     - Integration notes, section The next ECO
     - Open
   * - R3-6
     - A tie cell may drive too many inputs.
     - Each TIELOx1 drives 16 inputs at most (13 on average in the engine,
       about 13 in the top).
     - ``signoff`` electrical, both levels
     - Closed
   * - R3-7
     - A multiplexer fix and an inversion in one top group need two
       inverters, and the top's group had one.
     - Every group holds two inverters at least.
     - ``flow/common/spare_plan.py``; spare list of each level
     - Closed
   * - R3-8
     - A spare flop has only QN and no reset, and the plan gave no way to
       make a register of it.
     - The integration notes give the clock, output, reset and load-enable
       recipes and the cells each takes.
     - Integration notes, section Spare cells and metal-only changes
     - Closed
   * - R3-9
     - A new register on a chain that crosses clock domains needs a lockup
       latch, which no group holds.
     - Such a register stays off the chains, as the integration notes say.
     - Integration notes
     - Open
   * - R3-10
     - A two-flop synchronizer or a fix of more than two bits in the top's
       12 um channels needs cells of two or three groups, about 30 um apart.
     - Stated as a limit in the integration notes. The groups follow the
       reach rule, not the width of a fix.
     - Integration notes
     - Open
   * - R3-11
     - Hold fixes have only BUFx2 and inverter pairs, since the hold buffer
       cells are barred from the layout.
     - Stated as a limit in the integration notes.
     - Integration notes
     - Open
   * - R3-12
     - A register at a level's far corner may be out of reach, and a long
       group would add to the distance.
     - Groups stack in two or three rows no wider than 4 um. The farthest
       register or clock gate lies 21.4 um (engine) and 22.2 um (top) from
       a complete group on the final layouts.
     - ``make spare-check`` in CI; ``make handoff``
     - Closed
   * - R3-13
     - Spare flops are unclocked registers, which could fail the timing
       sign-off's constraint checks, and extra registers could break the
       equivalence checks.
     - Both levels' sign-off runs pass constrained, clocks, slack, equiv
       and rtl with the spares in.
     - ``signoff`` record and release runs of releases 1.3 and 1.4
     - Closed
   * - R3-14
     - The spares' stuck-at faults are untestable and lower scan coverage.
     - The project runs no fault simulation, so the effect is not
       measured.
     - none
     - Open
   * - R3-15
     - The spare leakage is not given apart, and the plan's reason for LVT
       held only against SLVT.
     - The power figures include the spares. The plan now says that LVT
       leaks less than SLVT. The spare share of the leakage is not given
       apart.
     - ``signoff`` power
     - Open
   * - R3-16
     - The area share's denominator and the size target's cell count were
       not stated.
     - Shares are against the functional standard cells. The design
       figures give functional, spare and total cells per level, and the
       size target takes the functional cells.
     - Own check ``design-figures``
     - Closed
   * - R3-17
     - The place of the spare stage against the taps and the grid was not
       stated.
     - The specification states it: after the taps, the grid and the scan
       swap, before global placement.
     - Specification, section Spare cells
     - Closed
   * - R3-18
     - The reach check's bad input tests a missing kind only, not a
       distance or the area bounds.
     - Not changed. The area bounds and distance are judged on every run.
     - ``make spare-check-bad``
     - Open
   * - R3-19
     - The spare list's coordinates and the revision cells were not stated,
       and a fix in the engine applies to all eight engines.
     - The list gives each cell's lower left in the level's own
       coordinates and names the revision cells, and the integration notes
       state that the engine's list serves all eight slots.
     - ``make handoff``
     - Closed
