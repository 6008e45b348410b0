Integration notes
=================

Dottyback-JPE is delivered as one hardened L-shaped block whose engine
partitions are already placed inside it. You place it with its notch around
the column decompressor, so that the input stream pins on the inner edge face
the decompressor's outputs, and the output stream pins on the south edge face
the projection sink. AHB-Lite, the TAP and the scan ports are on the west
edge. The chip holds four instances, one for each query pipeline. The
specification gives the design, and the interface specification gives the
behaviour at every port.


Clocks
------

The block has three functional clock domains and one test clock. The
frequencies are given in the specification, section Clocking.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Clock
     - Source in the chip
     - Notes
   * - ``clk``
     - The query pipeline's core clock
     - Both streams are synchronous to it, so the decompressor and the
       projection sink must run on the same clock, with the port budgets of
       the interface specification.
   * - ``hclk``
     - The AHB-Lite fabric clock
     - Only the register interface runs on it.
   * - ``tck``
     - The chip's test access port
     - It must also run during BIST, which is started and read through the
       TAP.
   * - ``scan_clk``
     - The tester
     - Used only with ``test_mode`` high.

``clk``, ``hclk`` and ``tck`` are asynchronous to each other, and the block
relies on no phase or frequency relation between them. Declare them as
asynchronous clock groups at chip level. Inside the block every path between
them goes through one of the crossings that the specification lists, and the
block's constraints bound those paths by a maximum delay of one core period.


Resets
------

Each reset acts on its own domain only. Their minimum lengths and effects
are given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What the chip must provide
   * - ``rst_n``
     - Can be asserted asynchronously and released at any time, because it
       is synchronized inside the block. ``clk`` must run while it is low.
   * - ``hresetn``
     - Synchronous to ``hclk``, as the AHB fabric's own reset is.
   * - ``trst_n``
     - Must be asserted at power-up. Do not tie it high, because the TAP
       then starts in an unknown state, and so does its BIST request into
       the core.

At power-up, assert all three resets and release them in any order. Load a
program after both ``rst_n`` and ``hresetn`` have been released, because no
document is dealt until a program is committed. Each reset can later be used
alone.


Power and bumps
---------------

The block is designed for power and ground bumps that alternate on one 50 um
grid over the whole L, so that each rail's bumps form a checkerboard of the
50 um sites. The grid and its IR analysis take the sites at
(25 + 50i, 25 + 50j) um from the block's southwest corner. This reading and
the grid origin need your confirmation. If each rail has its own full 50 um
grid instead, the block's IR drop only improves, and the analysis can be
rerun with those sources.

The top grid uses M8 and M9 for power only, and every bump lands on an M9
strap of its own rail. The specification derives how the block's static IR
limit is shared between the top grid and the engines.


Test access port
----------------

The TAP is a full IEEE 1149.1 TAP with a 4-bit instruction register, BYPASS
and IDCODE. Each instance has its own TAP. You can chain the four instances on
the chip's test port by connecting ``tdo`` of one to ``tdi`` of the next,
with ``tck``, ``tms`` and ``trst_n`` shared.

Set the ``jpe_top`` parameter ``IDCODE`` for the chip. Its default value
carries a placeholder manufacturer field, which you must replace with the
manufacturer code of the chip, together with the part number and version that
the chip uses. The ID register at AHB-Lite offset 0x000 reads the same value.
Give each instance its own value if your test software must tell them apart.


Scan and test modes
-------------------

The block has 4 x ``NUM_ENGINES`` scan chains, with ``scan_in`` and
``scan_out`` ports on the west edge, and they shift on ``scan_clk``. Each
chain holds a segment of top flops, a lockup latch and one engine chain, and
a lockup latch also stands wherever a chain passes between clock trees. The
TAP flops are not on the chains.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Inputs
     - Behaviour
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Normal operation on ``clk``, ``hclk`` and ``tck``.
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - BIST runs on ``clk`` and is controlled through the TAP on ``tck``.
   * - ``shift``
     - ``test_mode`` = 1
     - ``scan_clk`` drives the core and fabric clock trees, the resets pass
       straight through from their ports, and the macro enables are held
       inactive. ``scan_en`` selects shift or capture.

Hold ``test_mode`` static for a whole test. The scan-chain definition gives
the order of every chain, and the BIST definition gives the TAP sequence,
the MBIST_STATUS layout and the macro behind each fail flag.


Hand-off views
--------------

The project's Makefile builds the views from a clean checkout. Timing figures
on paths through the SRAM macros rest on a typical-only macro model and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - The block's merged layout, with the engines placed in it
   * - LEF
     - Abstract with the L outline, pins, routing blockages and power pins
   * - Liberty
     - One timing model for each sign-off corner, SS and FF
   * - Netlist
     - Final routed netlist of the top and of the engine partition
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - One constraint file for each mode (``func``, ``bist``, ``shift``)
   * - Scan-chain definition
     - Scan ports, chain order, lockup latches and chain lengths
   * - BIST definition
     - TAP instructions, MBIST_STATUS bit layout and macro map

The engine views are written one corner per session, so each corner's engine
Liberty and SPEF come from a session of their own.
