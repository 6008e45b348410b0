Integration notes
=================

Dottyback-JPE is delivered as one hardened L-shaped block with its eight
engine partitions already placed inside it. The chip holds four instances,
one for each query pipeline. You place each instance with its notch around
the column decompressor, so that the input stream pins on the inner edge face
the decompressor's outputs and the output stream pins on the south edge face
the projection sink. The specification gives the design, and the interface
specification gives the behaviour at every port.


Outline and pins
----------------

The outline is the 371.088 x 567.0 um rectangle less a 135.648 x 171.72 um
notch at its northeast corner, which runs from x = 235.44 to 371.088 um and
from y = 395.28 to 567.0 um. Coordinates are in um from the block's
southwest corner. The L covers 187,113 um2. Each engine partition is
111.888 x 171.72 um.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - Edge
     - Position
     - Layer
     - Ports
   * - Inner edge (the notch's south edge, y = 395.28 um)
     - From the inner corner eastward
     - M5
     - ``s_axis_*``, ``clk``, ``rst_n``
   * - South edge
     - At the foot of the vertical spine (x = 235.44 to 259.2 um)
     - M5 and M3, alternating
     - ``m_axis_*``
   * - West edge
     - In the horizontal spine (y = 355.32 to 395.28 um)
     - M4
     - ``hclk``, ``hresetn``, ``h*``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in*``, ``scan_out*``
   * - Over the whole L
     - M9 straps
     - M9
     - ``VDD``, ``VSS``

The input stream's budget of 285 ps outside the block assumes that the
decompressor abuts the inner edge, so keep its output flops close to those
pins.


Power and bumps
---------------

The grid was designed and signed off for power and ground bumps that
alternate on one 50 um grid over the whole L, with 16 um pads. The sites are
at (25 + 50i, 25 + 50j) um, VDD where i + j is even and VSS where it is odd,
and a site is used when its whole pad lies inside the L. This gives 36 VDD
and 35 VSS bumps. The IR analysis feeds each bump at three points on every
M9 strap of its net that lies wholly under its pad, so the bump must connect
to all of them. If your bump map differs from this, the IR
analysis must be run again with your sites.

The block's supply pins are on M9 only. The top grid runs M8 and M9 straps
2.0 um wide, VDD and VSS alternating every 3.125 um, down through M7 straps
0.544 um wide every 10.8 um, M6 straps every 5.4 um and M5 straps every
10.8 um to the M1 and M2 rails.
Inside each engine the supply pins are its M6 straps.

The specification's static IR limit is 3% per rail at 1.25 times peak load,
so at peak load the drops of the two levels must add to at most
3% / 1.25 = 2.4%. The limit is shared as 2.0% on the top grid from the
bumps to the engine pins and 0.4% inside an engine partition. Peak load is
the bench's peak run (every engine walking eight paths of depth eight while
its window fills), and both levels read its steady window. The released
drops and power at peak load are given in the specification, section Power
grid and IR drop. They are estimates (see Estimates below).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Clock
     - Frequency
     - Source in the chip
     - Notes
   * - ``clk``
     - 1.4 GHz (714 ps)
     - The query pipeline's core clock
     - Both streams are synchronous to it, so the decompressor and the
       projection sink must run on the same clock. It must also run during
       BIST.
   * - ``hclk``
     - 800 MHz (1,250 ps)
     - The AHB-Lite fabric clock
     - Only the register interface runs on it.
   * - ``tck``
     - 50 MHz (20 ns)
     - The chip's test access port
     - It must run during BIST, which is started and read through the TAP.
   * - ``scan_clk``
     - 100 MHz (10 ns)
     - The tester
     - Used only with ``test_mode`` high.

``clk``, ``hclk`` and ``tck`` are mutually asynchronous, and the block
relies on no phase or frequency relation between them. Declare them as
asynchronous clock groups at chip level. Inside the block every path between
them goes through one of the crossings that the specification lists, and
the block's constraints bound those paths by a maximum delay of one core
period.

When ``test_mode`` is 1, clock multiplexers put ``scan_clk`` on the core and
fabric trees, and a delay chain on the fabric multiplexer's ``scan_clk``
input balances the two trees in the shift mode. The top's clock tree stage
measures the mean clock arrival of the engines' registers against that of
the top's own and puts a buffer ahead of an engine's clock pin only where
that brings the two nearer: release 1.0 (layout J) has one buffer on each
pin, and release 1.1 (layout L) none. The stream port registers are within
5% of the core period (35.7 ps) of the mean arrival at SS and FF.

The scan chains into the south-west engine cross the middle-west engine
through four buffers held in the channel between the west columns, and end
on lockup latches beside the engine's pins. The ECO stage delays a latch's
clock where its leaf comes too early for that crossing; layout L needed no
such delay. The inputs of the outer south-row engines cross the outer middle-row
engines unbuffered on M7, at three times the M7 spacing; the abstract
blocks M1 to M8 over the whole L, so no chip wire runs beside them.


Resets
------

Each reset acts on its own domain only, and the interface specification,
section Resets, says what each does alone.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - What the chip must provide
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - Can be asserted asynchronously and released at any time, because it
       is synchronized inside the block.
   * - ``hresetn``
     - 16 ``hclk`` cycles
     - Synchronous to ``hclk``, as the AHB fabric's own reset is.
   * - ``trst_n``
     - 1 ``tck`` period (20 ns)
     - Must be asserted at power-up. Never tie it high, because the TAP
       then starts in an unknown state, and so does its BIST request into
       the core.

At power-up you:

#. hold ``rst_n``, ``hresetn`` and ``trst_n`` low while the supplies come
   up,
#. start ``clk``, ``hclk`` and ``tck``,
#. keep each reset low for at least its minimum length with its clock
   running,
#. release the three resets in any order,
#. load and commit a path program over AHB-Lite.

No document is dealt until a program is committed, so documents offered
before step 5 wait at the input. Each reset can later be used alone.


Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Pin use
     - Behaviour
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0. Tie ``scan_clk`` and
       ``scan_in`` low, and leave ``scan_out`` unconnected or route it to
       the chip's test multiplexer.
     - Normal operation on ``clk``, ``hclk`` and ``tck``.
   * - ``bist``
     - As ``func``
     - BIST runs on ``clk`` and is controlled through the TAP on ``tck``.
   * - ``shift``
     - ``test_mode`` = 1, ``scan_clk`` at up to 100 MHz, ``scan_en`` = 1 to
       shift and 0 to capture. The shift simulation holds ``rst_n`` and
       ``hresetn`` high and ``trst_n`` low.
     - ``scan_clk`` drives the core and fabric trees, the resets pass
       straight through from their ports, and the macro enables are held
       inactive.

Hold ``test_mode`` static for a whole test. The block has 32 scan chains
(``scan_in[31:0]`` to ``scan_out[31:0]``), each of 1,827 or 1,828 flops. A
chain is a placement-ordered segment of top flops, a lockup latch and one
engine chain of 1,523 or 1,524 flops, and a lockup latch also stands
wherever a chain passes between the core and fabric trees. The budget
outside the block is 4 ns on the scan ports in the shift mode. The TAP flops
are not on the chains. The scan-chain definition gives every
chain's order, its lockup latches and its length.


Test access port and BIST
-------------------------

Each instance has its own IEEE 1149.1 TAP with a 4-bit instruction register
that captures 4'b0001. Test-Logic-Reset selects IDCODE, and data registers
shift least significant bit first. ``tdo`` changes on the falling edge of
``tck`` and is driven low outside Shift-IR and Shift-DR, because the block
has no pads and so no tri-state output. You can chain the four instances by
connecting ``tdo`` of one to ``tdi`` of the next, with ``tck``, ``tms`` and
``trst_n`` shared.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - IDCODE, 32 bits
   * - 4'b1000
     - MBIST_RUN
     - Bypass, 1 bit. The BIST request is high while this is the current
       instruction.
   * - 4'b1001
     - MBIST_STATUS
     - 74 bits, captured in Capture-DR
   * - 4'b1111
     - BYPASS
     - Bypass, 1 bit. Every other code also selects it.

The part number and manufacturer fields of IDCODE come from the
``jpe_top`` parameter ``IDCODE``, whose default is 32'h04A5_0001 (part
number 16'h4A50, manufacturer 11'h000 and the fixed bit 1). The
manufacturer field is a placeholder, so you must set the parameter to the
chip's manufacturer code and part number. Bits 31:28 of the parameter are
ignored. The version field comes from four revision cells and reads 4'h2
in releases 1.3 to 1.5, so the default block reads 32'h24A5_0001. The ID register
at AHB-Lite offset 0x000 reads the same value. Give each instance its own
parameter if your test software must tell them apart.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - MBIST_STATUS bit
     - Content
   * - 0
     - DONE, set when a BIST ends, cleared when the march of the next BIST
       begins and by ``rst_n``
   * - 1
     - BUSY, high while a BIST is pending or running
   * - 2 + 9e + m
     - Fail flag of macro m of engine e (e = 0 to 7). Macros 0 to 3 are
       window buffer 0 lanes 0 to 3, macros 4 to 7 are buffer 1 lanes 0 to
       3, and macro 8 is the program memory. Valid only when DONE is 1.

To run BIST on all 72 macros, you:

#. stop the input stream or set CTRL.HOLD, because BIST waits until
   dispatch is between documents and every dealt row has left,
#. load MBIST_RUN,
#. load MBIST_STATUS and repeat Capture-DR and Shift-DR until BUSY is 0
   and DONE is 1,
#. read the 72 fail flags from that same shift,
#. load another instruction, then reload and commit the path program, which
   BIST overwrites.

In the BIST simulation on the final netlists, with the block idle, DONE is
first captured 97 ``tck`` cycles after the MBIST_RUN update when polled every
6 ``tck`` cycles. That is 2,717 ``clk``
cycles, of which the March C- elements take 2,560 and the crossings and the
polling the rest. Poll DONE rather than waiting a fixed time.


Hand-off views
--------------

``make handoff`` builds the views from the routed layouts into
``build/handoff``, which is never committed, in about 4.5 minutes. It reads
every view back and holds it to the ports of the final netlists, writes the
results to ``checks.txt`` and a ``SHA256SUMS`` list, and fails if any check
fails. ``make handoff-bad`` then runs each check on one of nine faulty copies
and passes only if every check refuses its copy.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content and conventions
   * - ``jpe_top.gds``
     - The merged layout, with the eight engines in it
   * - ``jpe_top.lef``
     - Abstract of the L as two OVERLAP rectangles. ASAP7's technology LEF
       has its OVERLAP layer commented out, so your reader must enable it.
       M1 to M8 are blocked over the whole L, because the top's own M8 mesh
       is not a pin, and the supply pins are on M9 only.
   * - ``jpe_engine.lef``
     - Abstract of the engine partition, supply pins on M6
   * - ``jpe_top_{ss,tt,ff}.lib``, ``jpe_top_shift_{ss,tt,ff}.lib``
     - Timing models of the whole block for the ``func`` and ``shift``
       modes, one session a corner, with no driving cells and no derates.
       The SRAM timing inside is typical-only at every corner.
   * - ``jpe_engine_{ss,tt,ff}.lib``
     - The models of the engine partition that the top was laid out and
       timed against
   * - ``jpe_top.v``, ``jpe_engine.v``
     - Final netlists of the top and of the engine partition
   * - ``jpe_top_{ss,tt,ff}.spef``, ``jpe_engine_{ss,tt,ff}.spef``
     - Parasitics per level and corner. ASAP7 has one set of extraction
       rules, so the three corners hold the same extraction.
   * - ``jpe_top_{func,bist,shift}_{ss,tt,ff}.sdc``
     - Constraints per mode and corner with the port delays as numbers.
       Each port's clock reconvergence credit is folded into its delay, so
       output delays differ from port to port.
   * - ``jpe_top_scan.json``, ``jpe_top_scan.txt``
     - Scan ports, chain order, lockup latches and chain lengths
   * - ``jpe_top_bist.json``, ``jpe_top_bist.txt``
     - TAP instructions, MBIST_STATUS layout and the macro behind each fail
       flag
   * - ``jpe_top_spares.csv``, ``jpe_engine_spares.csv``
     - Every spare cell of each level with its cell, place (lower left,
       um) and group, for a metal-only change


Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a fix after the base
layers are frozen needs only new metal and vias. The groups were placed
and fixed ahead of placement, so every other cell, the power grid and the
tap cells stand around them. Every register and clock gate of a level lies
within 25 um (x plus y) of a group that holds one cell of each kind. The
specification, section Spare cells, gives each group's content and how it
was derived. ``jpe_engine_spares.csv`` and ``jpe_top_spares.csv`` list them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Use in a metal-only change
   * - ``inv``, ``buf``
     - Invert or buffer a signal, or drive a long new wire
   * - ``nand2``, ``nor2``, ``aoi``, ``oai``
     - New gating, an added term or a changed condition
   * - ``xor2``, ``xnor2``
     - Compare or invert a bit under control
   * - ``mux2``
     - An AO22 cell with a group inverter on its select, since ASAP7 has no
       2:1 multiplexer cell
   * - ``flop``
     - An SDFHx1 for a new register. Tie SE low or hook SI into a chain.
   * - ``tielo``, ``tiehi``
     - The ``tielo`` cells hold every spare input low, at most 16 inputs
       each. The ``tiehi`` cell is free for a constant 1.

Every spare input is tied low through its group's ``tielo`` cells, every
output is open, and the flops' clock pins are held low, so the spares load
no clock tree and lie on no scan chain. Their leakage is in the power
figures. Each spare and its tie nets carry the do-not-touch flag, so repair,
resizing and the clock tree leave them alone. To use a spare, you
disconnect its inputs from the tie net, connect them and its output to the
nets of the fix, and route those nets again. The engine's list holds one
layout that all eight slots share, so a change in it applies to every
engine.

A spare flop needs more than its data pins:

* Its clock pin moves from the tie net to a clock leaf net of its domain,
  and that leaf's slew and skew must be timed again.
* SDFHx1 has only the inverted output QN. Take the true value from a
  group inverter, or invert the data ahead of D.
* It has no reset. A synchronous reset to 0 takes a NAND2 ahead of D:
  with D = NAND2(data, reset_n), QN follows the data while ``reset_n`` is
  high and is 0 after a clock edge with ``reset_n`` low. A load enable
  takes the AO22 and an inverter, so a register with both uses most of a
  top group.
* Leave it off the scan chains unless the chain stays in one clock
  domain. No group holds a lockup latch, and a new chain element changes
  the chain definition, which the flow then writes again with the scan
  shift simulation.

A hold fix can use the group's BUFx2 and inverter pairs, about one buffer
stage a group. A fix of more than two bits in the top's 12 um channels
reaches over two or three groups, because the groups there stand about
30 um apart.

The IDCODE version field comes from four revision cells. Each bit is a
TIEHIx1 and a TIELOx1 standing side by side at the top's west edge, near
the ``tck`` pin. Both are kept through synthesis and layout with the
do-not-touch flag, and the bit's net reaches one of them through the
router's lowest layers. A metal-only revision moves the last wire and via
of each changed bit's net to the other cell's pin and increments the
version. Going from 4'h2 to 4'h3 moves bit 28 from the low to the high
cell. The RTL's value in ``jpe_pkg`` changes with it in the ECO's RTL
patch, so that the equivalence checks still hold. The top's spare list
names the revision cells under the group ``revision``.

The next ECO
~~~~~~~~~~~~

The released RTL and scripts stay as they are, so that ``make`` at the
release's commit rebuilds the released database, checked against the
release's SHA-256 sums (``runs/release_1_5.sha256``, with
``eco/manifest.py``). An ECO then takes this form:

#. RTL and test changes are patches in ``eco/``, which make applies to a
   copy of ``rtl/`` and ``tb/``. The copy is synthesized on its own.
#. ``eco/derive_patch.py`` compares the copy's netlist with the released
   final netlist and writes the netlist patch, which is committed and
   derived again on every build.
#. An incremental stage (the engine's ``flow/engine/eco.tcl``) applies the
   patch to a copy of the released routed database and routes only the
   changed nets. For a metal-only change the stage must map each new cell
   onto a spare of its kind in place of a new placement, which it does not
   do yet. The top is timed again on the changed engine views by
   ``flow/top/retime.tcl``.
#. Each level gets its own sign-off configuration for the ECO, with the
   same limits file, a ``[frozen]`` table against the released layout and
   the ECO's own targets. A metal-only ECO keeps ``base_layers`` and
   ``placement``, names the spares it uses under ``except``, and has no
   cell moved.

Sign-off state
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Level
     - Whole sign-off run
     - Setup at SS
     - Hold at FF
   * - Engine partition
     - SIGNOFF PASS in the release run of release 1.5 (29 checks)
     - +26.3 ps
     - +8.6 ps
   * - Top
     - SIGNOFF PASS in the release run of release 1.5 (30 checks)
     - +23.0 ps (every mode)
     - +9.4 ps (worst of func, bist and shift at SS, TT and FF)

Flat timing across both levels passes in every mode and corner. Its least
setup slack at SS, +20.6 ps, is inside the top, from
``u_stream_rx.main_keep[23]`` into ``u_stream_rx.beat_data[63]``, and its
least hold slack is +8.6 ps at FF, on a scan input inside the engines. The scan
shift, BIST and rounding simulations pass on the final netlists. They are
zero-delay runs on the kit's cell models, and their timing rests on the
sign-off timing checks.


Estimates
---------

The SRAM macros have a typical-only timing view, and their power is what
their Liberty states plus 0.25 mW added to the program macro. These figures
therefore rest on that model and are estimates:

* every setup and hold figure on a path into or out of a macro, at every
  corner, including those inside the Liberty models of the block,
* the power figures and the static IR drops of both levels,
* BIST at 1.4 GHz, because its timing rests on the same macro view.
