Dottyback-JPE interface
=======================

Dottyback-JPE is seen from outside through an input and an output
AXI4-Stream on the core clock, an AHB-Lite slave on the fabric clock, an IEEE
1149.1 test access port and the scan ports. The three functional clocks are
mutually asynchronous. The function behind the ports (the encoding, the walk
and the casts) is defined in the specification.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - Document bytes, byte i in bits 8i+7:8i
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     - Valid bytes of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a document
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat taken when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - Four columns of a row
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - Null flags of the row, bit c for column c
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Second beat of a row
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Beat taken when high with ``m_axis_tvalid``
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``haddr``
     - in
     - 32
     - ``hclk``
     - Address, bits 11:0 decoded
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, word only
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - Ignored
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - Ignored
   * - ``hmastlock``
     - in
     - 1
     - ``hclk``
     - Ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Previous transfer complete on the bus
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Data phase complete
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - ERROR when high
   * - ``tck``
     - in
     - 1
     -
     - Test clock
   * - ``tms``
     - in
     - 1
     - ``tck``
     - Test mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - Test data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - Test data out
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - TAP reset, active low, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock for the shift mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, static
   * - ``scan_in``
     - in
     - 4 x ``NUM_ENGINES``
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4 x ``NUM_ENGINES``
     - ``scan_clk``
     - Scan chain outputs

``NUM_ENGINES`` is 8, set in ``jpe_pkg``. ``jpe_top`` has one parameter,
``IDCODE``, described under Test access port. In the RTL ``scan_out`` is tied low, and the chains are inserted in the
layout flow.

Each interface has a budget outside the block, for both the maximum and the
minimum (0 ps) delay. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and
every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Interface
     - Edge
     - Budget outside the block
     - Modes
   * - Input stream, ``clk``, ``rst_n``
     - inner edge (the notch's south edge), from the inner corner eastward,
       on M5
     - 285 ps
     - ``func``, ``bist``
   * - Output stream
     - south, at the foot of the vertical spine, on M5 and M3
     - 390 ps
     - ``func``, ``bist``
   * - AHB-Lite
     - west, in the horizontal spine, on M4
     - 625 ps
     - ``func``, ``bist``
   * - TAP
     - west, in the horizontal spine, on M4
     - 8 ns
     - every mode
   * - Scan
     - west, in the horizontal spine, on M4
     - 4 ns
     - ``shift``


Input stream
------------

A document is one AXI4-Stream packet, ended by ``s_axis_tlast``. The bytes of
its beats, taken in order, form the document. ``s_axis_tkeep`` must be
contiguous from byte 0, that is a value 2^k - 1 with k from 0 to 32, and a
beat then carries document bytes in its bytes 0 to k-1. Bytes outside
``s_axis_tkeep`` are ignored and can be unknown (X) in simulation.

A beat with ``s_axis_tkeep`` = 0 is a null beat. It carries no bytes and is
dropped, and if it carries ``s_axis_tlast`` it ends the document. Only the
last non-null beat of a document can be partial.

A document that breaks the stream rules is broken. A broken document still
takes an engine and gives exactly one row, in order, with all eight null flags
set and all data 0.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Broken document
     - Example
   * - Length 0
     - an empty packet, or only null beats
   * - Length over 8,192 bytes
     - 8,193 bytes
   * - A beat with non-contiguous ``s_axis_tkeep``
     - 0x0000_00F0
   * - A partial beat followed by a non-null beat in the same packet
     - 20 bytes, then 32 bytes

Bytes past 8,192 are dropped by the engine. A document of 1 to 7 bytes is not
broken, but it also gives an all-null row because it has no root descriptor.

Every packet is dealt whole to one engine, in strict round-robin order
(engine 0, 1, ..., ``NUM_ENGINES`` - 1, then 0 again), starting with engine 0
after ``rst_n``. Dispatch waits until the next engine in turn has a free
window buffer. Rows leave in the order in which the packets arrived, so the
engine order is not visible at the ports.

``s_axis_tready`` can be low in any cycle. It is low while the core is in
reset. It also falls when the input buffer is full, which happens while
dealing is stopped (HOLD set, no valid program, or BIST pending) or while the
next engine has no free buffer.


Output stream
-------------

Each dealt document gives one row of two beats.

.. list-table::
   :header-rows: 1
   :widths: 10 44 30 16

   * - Beat
     - ``m_axis_tdata``
     - ``m_axis_tuser``
     - ``m_axis_tlast``
   * - 0
     - column c in bits 64c+63:64c, c = 0 to 3
     - null flags, bit c for column c
     - 0
   * - 1
     - column 4+c in bits 64c+63:64c, c = 0 to 3
     - the same null flags
     - 1

A null column has the value 0 and its flag set. The output has no
``tkeep``, and every byte is valid. Data, ``m_axis_tuser`` and
``m_axis_tlast`` stay stable while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. You can hold ``m_axis_tready`` low for any time. No
row is lost, and the back-pressure stops the engines and then the input.


Register interface
------------------

The AHB-Lite slave runs on ``hclk``. The block decodes ``haddr[11:0]``, so
``hsel`` alone selects it in the system map, and ``haddr[1:0]`` are ignored.
A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high.
IDLE and BUSY transfers get a zero-wait OKAY and do nothing, and each beat of
a burst is handled as a single transfer. Every access must be a 32-bit word
(``hsize`` = 3'b010).

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 32'h24A5_0001
     - The TAP's IDCODE value, version field included
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 HOLD. While it is 1, dispatch stops at the next document
       boundary. Bits 31:1 read 0 and ignore writes.
   * - 0x008
     - STATUS
     - RO
     -
     - Core state, in the next table
   * - 0x00C
     - COMMIT
     - WO
     -
     - A write commits the loaded program. The write data is ignored.
   * - 0x800 to 0xFFC
     - PROG
     - WO
     -
     - ``haddr[10:5]`` is the step address s and ``haddr[4:2]`` the word
       index w. The write data is bits 32w+31:32w of step s.

Every other offset is unmapped. STATUS bits are copies of core state taken
through synchronizers, so each can lag the core by up to 4 ``hclk`` cycles.
Poll STATUS when you wait for a state.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - PROG_VALID
     - A committed program is in the engines, and documents are dealt.
   * - 1
     - IDLE
     - No document is in dispatch or in any engine, and every row has been
       sent. Documents waiting at the input do not clear it. It is 0 while
       a BIST runs.
   * - 2
     - BIST_BUSY
     - A BIST is pending or running.
   * - 3
     - BIST_DONE
     - A BIST has ended since ``rst_n``.
   * - 4
     - LOAD_OPEN
     - Program words have been accepted and not yet committed.
   * - 11:8
     - NUM_ENGINES
     - The engine count.
   * - other
     -
     - 0

Responses
~~~~~~~~~

An ERROR response takes two cycles, as AHB-Lite requires. In the first,
``hresp`` is high and ``hreadyout`` low, and in the second both are high. PROG
and COMMIT writes cross to the core by a four-phase handshake, and their data
phase holds ``hreadyout`` low with ``hresp`` low until the core's answer is
back. This wait is typically 6 to 10 ``hclk`` cycles and at most 16, except
while the core is in reset. Program transfers cross one at a time, in bus
order. ``hrdata`` is defined only in the data phase of an OKAY read.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Access
     - Response
     - Effect
   * - Read of ID, CTRL or STATUS
     - OKAY, no wait
     - none
   * - Write of CTRL
     - OKAY, no wait
     - HOLD takes ``hwdata[0]``
   * - Write of PROG, accepted by the core
     - wait, then OKAY
     - word stored, as below
   * - Write of PROG, refused by the core
     - wait, then ERROR
     - none
   * - Write of COMMIT with LOAD_OPEN = 1
     - wait, then OKAY
     - PROG_VALID set, LOAD_OPEN cleared
   * - Write of COMMIT with LOAD_OPEN = 0
     - wait, then ERROR
     - none
   * - Read of PROG or COMMIT
     - ERROR
     - none
   * - Write of ID or STATUS
     - ERROR
     - none
   * - Unmapped offset, or ``hsize`` other than a word
     - ERROR
     - none

Program loading
~~~~~~~~~~~~~~~

The core accepts a PROG word when no BIST is pending or running, dispatch is
between documents, every engine is idle and every dealt row has been sent,
whatever HOLD is. It refuses the word otherwise. A word accepted while
LOAD_OPEN is 0 clears PROG_VALID and sets LOAD_OPEN, and from then on no
document is dealt until COMMIT. Documents that arrive meanwhile wait at the
input, and they do not stop further words from being accepted.

Word w is stored into bits 32w+31:32w of the core's 256-bit staging register.
Word 7 also writes the whole staged step to step address ``haddr[10:5]`` in
every engine, so you must write words 0 to 6 of a step before its word 7. The
step address of words 0 to 6 is not used. The staging register is not reset,
and a step whose words 0 to 6 were not written since power-up takes unknown
bits. Steps that were not written since power-up or since the last BIST hold
unknown contents, so you must write every step that the program reaches.

``rst_n`` and BIST clear PROG_VALID and LOAD_OPEN, BIST doing so when it
starts. A load cut by either cannot be committed and must be written again.

To load a program while documents are flowing, you:

#. write CTRL with HOLD = 1,
#. poll STATUS until IDLE = 1 and BIST_BUSY = 0,
#. write words 0 to 7 of every step, from step 0 up to the step that ends
   the program, and check that each returns OKAY, going back to step 2
   after an ERROR,
#. write COMMIT and check that it returns OKAY,
#. write CTRL with HOLD = 0.

After ``rst_n`` or BIST no document is dealt until a program is committed, so
steps 3 and 4 are enough.


Step word
---------

A step is one 256-bit program word, with byte i in bits 8i+7:8i.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Byte
     - Bits
     - Field
   * - 0 to 21
     -
     - Key bytes 0 to 21. Bytes at and beyond L are zero.
   * - 22
     - 4:0
     - Key length L, 1 to 22. Bits 7:5 are zero.
   * - 23
     - 1:0
     - Step kind
   * - 24
     - 2:0
     - Target column (LEAF only)
   * - 25
     - 1:0
     - Cast type (LEAF only)
   * - 26
     - 4:0
     - Decimal scale, 0 to 18 (DECIMAL64 only). A scale of 19 to 31 makes
       every value of the column null.
   * - 27 to 31
     -
     - Reserved, zero

Reserved bits and the fields that a step kind does not use are ignored. A
DESCEND or LEAF step with a key length of 0 or over 22 is not a valid
program. The value of its column is not specified, and tests never load
one, but the row is still sent.

.. list-table::
   :header-rows: 1
   :widths: 12 40

   * - Kind
     - Step
   * - 0
     - END
   * - 1
     - DESCEND
   * - 2
     - LEAF
   * - 3
     - reserved, acts as END

.. list-table::
   :header-rows: 1
   :widths: 12 40

   * - Cast
     - Type
   * - 0
     - INT64
   * - 1
     - DECIMAL64
   * - 2
     - BOOL
   * - 3
     - STRING


Test access port
----------------

The TAP follows IEEE 1149.1, on ``tck`` with the asynchronous reset
``trst_n``. The instruction register is 4 bits and captures 4'b0001.
Test-Logic-Reset selects IDCODE. Data registers shift least significant bit
first. ``tdo`` changes on the falling edge of ``tck`` and is driven low
outside Shift-IR and Shift-DR, because the block has no tri-state output.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Code
     - Instruction
     - Data register
     - Action
   * - 4'b0001
     - IDCODE
     - IDCODE, 32 bits
     - none
   * - 4'b1000
     - MBIST_RUN
     - bypass, 1 bit
     - Holds the BIST request high while it is the current instruction
   * - 4'b1001
     - MBIST_STATUS
     - MBIST_STATUS, 9 x ``NUM_ENGINES`` + 2 bits (74 at eight engines)
     - Captures the BIST state in Capture-DR. Bits shifted in are ignored.
   * - 4'b1111
     - BYPASS
     - bypass, 1 bit
     - none
   * - any other
     - BYPASS
     - bypass, 1 bit
     - none

The part number and manufacturer fields of IDCODE come from the ``jpe_top``
parameter ``IDCODE``, which chip integration sets. Its manufacturer field is
a placeholder. The version field does not come from the parameter, whose
bits 31:28 are ignored. It is driven by four revision cells, each a high and
a low tie cell placed side by side, so that a change of metal and vias alone
can set any version. Releases 1.3 to 1.5 read version 4'h2, and each
metal-only revision increments it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 4'h2, from the revision cells
   * - 27:12
     - part number
     - 16'h4A50
   * - 11:1
     - manufacturer
     - 11'h000
   * - 0
     - fixed
     - 1

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - MBIST_STATUS bit
     - Content
   * - 0
     - DONE. Set when a BIST ends, cleared when the march of the next BIST
       begins and by ``rst_n``.
   * - 1
     - BUSY. High while a BIST is pending or running.
   * - 2 + 9e + m
     - Fail flag of macro m of engine e. Macros 0 to 3 are window buffer 0,
       lanes 0 to 3, macros 4 to 7 are buffer 1, lanes 0 to 3, and macro 8
       is the program memory.

The fail flags are valid only when DONE is 1.

Running BIST
~~~~~~~~~~~~

To run BIST, you:

#. load MBIST_RUN, which raises the request at Update-IR,
#. load MBIST_STATUS and repeat Capture-DR and Shift-DR until BUSY is 0
   and DONE is 1,
#. read the fail flags from that same shift.

The march takes 2,560 ``clk`` cycles, and the crossings add a few ``clk``
and ``tck`` cycles on each side of it, so you must poll DONE rather than wait
a fixed time. The core takes a request on a rising edge of the request
level that it sees after its own reset. A request level that is already
high when ``rst_n`` ends is not an edge. The request rises at the rising
edge of ``tck`` that leaves Update-IR, and one that rises less than 6
``clk`` cycles after ``rst_n`` ends may be missed. BIST then waits until
dispatch has stopped at a document boundary, every dealt row has left and
every engine has both window buffers free. Requests while a BIST is pending
or running are ignored, and neither a new instruction nor ``trst_n`` aborts a
BIST. To run BIST again you must load another instruction and then MBIST_RUN
again.

After BIST, PROG_VALID and LOAD_OPEN are 0, every engine is empty and the
program memory contents are unknown. You must load and commit a program
before documents are dealt again.


Resets
------

Each reset acts on its own clock domain only, and the resets can be asserted
and released in any order. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - Reset
     - Minimum length
     - Why the length is enough
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - The reset synchronizer releases 2 cycles after ``rst_n`` rises. The
       registered reset pipeline, at most 4 stages, reaches the farthest
       engine. The core side of each crossing flushes its synchronizer flops
       in 2 cycles, and the fabric side sees the acknowledge fall within 3
       ``hclk`` cycles (about 5 core cycles). These add to 13 cycles.
     - Clears dispatch, collection and every engine, so that documents and
       rows in flight are lost. Clears PROG_VALID, LOAD_OPEN, the BIST state
       and the BIST results. The program memory is not cleared, but a
       program must be loaded and committed again.
   * - ``hresetn``
     - 16 ``hclk`` cycles
     - The request flop clears at the first ``hclk`` edge of the reset. A
       request that the core had already seen finishes its round trip
       (answer, acknowledge high, request low seen, acknowledge low) within
       the longest data phase, 16 ``hclk`` cycles, so the crossing is at rest
       when the reset ends.
     - Sets HOLD to 0 and clears the fabric side of the program crossing.
       A transfer in progress is abandoned. The core state (program,
       PROG_VALID, LOAD_OPEN and the staging register) is unchanged, so an
       open load can be continued.
   * - ``trst_n``
     - asynchronous, 1 ``tck`` period
     - The TAP flops reset asynchronously, and one period (20 ns) is far
       longer than their minimum reset pulse.
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, which drops
       the MBIST_RUN request. A running BIST goes on.

These lengths and the 16-cycle bound of Responses hold at the frequencies
of the Clocking table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During reset
     - First cycle after reset
   * - Input stream
     - ``s_axis_tready`` is 0 while ``rst_n`` or its reset pipeline is
       active.
     - A beat offered is held by the master until ``s_axis_tready`` rises,
       and it starts a new packet. A packet cut by ``rst_n`` is lost.
   * - Output stream
     - ``m_axis_tvalid`` is 0. A row cut after its first beat is never
       completed.
     - No row is sent until a document has been dealt.
   * - AHB-Lite
     - While ``hresetn`` is low, ``hreadyout``, ``hresp`` and ``hrdata``
       are undefined, because the master is in reset too.
     - The first transfer after ``hresetn`` rises is taken.
   * - TAP
     - The TAP stays in Test-Logic-Reset.
     - ``tms`` is sampled normally.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Crossing
     - ``rst_n`` alone
     - ``hresetn`` alone
     - ``trst_n`` alone
   * - Program words and commits, ``hclk`` to ``clk``, four-phase
     - The core clears its acknowledge. A request that is still high is
       answered after the core leaves reset, as a new request judged on the
       state after reset.
     - The request clears. The core completes a request that it had already
       seen (done as issued) or never sees it (dropped). The fabric sends no
       new request until its synchronized acknowledge is low. The hold
       registers are not reset.
     - no effect
   * - HOLD, ``hclk`` to ``clk``
     - The core samples HOLD again after reset.
     - HOLD falls, and dealing resumes if PROG_VALID is 1.
     - no effect
   * - STATUS bits, ``clk`` to ``hclk``
     - STATUS shows the reset values within 4 ``hclk`` cycles.
     - The copies are sampled again.
     - no effect
   * - BIST request, ``tck`` to ``clk``
     - The edge detector restarts, and a level that is high when the reset
       ends is not an edge.
     - no effect
     - The request falls. A pending or running BIST goes on. A request
       that ``trst_n`` ends less than 2 ``clk`` cycles after it rose may be
       missed.
   * - BIST done, busy and fail flags, ``clk`` to ``tck``
     - All clear to 0, and MBIST_STATUS shows them within 3 ``tck``
       cycles.
     - no effect
     - The TAP captures the current values after the reset.


Requests that meet
------------------

Where two requests can meet on one register, memory or resource, the outcome
is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - PROG write while a document is being dealt, is in an engine or has
       a row not yet sent
     - ERROR, nothing changes. Set HOLD and wait for IDLE to reload under
       traffic.
   * - PROG write and the dealing of the next document, both ready in the
       same core cycle while the engines are idle
     - The order is free. Either the word is accepted and the document waits
       until COMMIT, or the document is dealt and the write gets ERROR.
   * - PROG write while BIST is pending or running
     - ERROR, nothing changes.
   * - COMMIT with no open load, including after ``rst_n`` or BIST
     - ERROR, nothing changes.
   * - COMMIT with an open load while BIST is pending
     - OKAY. BIST then clears PROG_VALID and LOAD_OPEN when it starts.
   * - PROG or COMMIT write while the core is in reset
     - The data phase waits. The core answers after it leaves reset, from its
       state then. A PROG word then opens a new load, and a COMMIT gets
       ERROR.
   * - ``rst_n`` during the data phase of a PROG or COMMIT write
     - As above if the fabric had not yet seen the answer. An answer already
       given stands, and the reset then clears PROG_VALID and LOAD_OPEN.
   * - ``hresetn`` during a PROG or COMMIT write
     - The transfer is either done as issued or dropped. No other word,
       address or commit results.
   * - MBIST_RUN while documents are flowing
     - BIST waits. Dispatch finishes the document that it is dealing, stops,
       and every dealt row leaves. The wait lasts as long as the input holds
       back the rest of that document or ``m_axis_tready`` is low.
   * - MBIST_RUN while BIST is pending or running
     - Ignored.
   * - TAP access during BIST
     - Allowed. MBIST_STATUS fail flags are not valid until DONE is 1.
   * - ``trst_n`` or a new instruction during BIST
     - BIST goes on.
   * - ``rst_n`` during BIST
     - BIST is abandoned. DONE, BUSY and the fail flags are 0, and the window
       and program contents are unknown. A request still high does not
       restart it.
   * - HOLD set while a document is being dealt
     - The document is dealt to its end, and dispatch stops at the boundary.
       HOLD takes effect within 4 core cycles after the data phase of the
       CTRL write, so a document whose first beat is taken later is not
       dealt until HOLD is cleared.
   * - HOLD cleared while PROG_VALID is 0 or BIST is pending
     - Dealing stays stopped until both allow it.
   * - STATUS read while the core state changes
     - The value read can be up to 4 ``hclk`` cycles old.
   * - Words of one step written out of order
     - Allowed. Word 7 writes the staging register as it stands at that
       time.
   * - ``rst_n`` in the middle of an input packet
     - The packet is lost, and the next beat starts a new packet.


Engine partition ports
----------------------

This section is a reference for integration and for the engine's own
sign-off. Every engine port is registered inside the engine at the pin, and
every input comes from a top flop.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``in_data``
     - in
     - 256
     - Document beat bytes, or a step word
   * - ``in_bytes``
     - in
     - 6
     - Count of valid bytes (0 to 32) of a document beat, from byte 0. The
       value 63 marks a beat with non-contiguous ``tkeep``, and 33 to 62 are
       never sent.
   * - ``in_valid``
     - in
     - 1
     - A document beat (``in_prog`` = 0) or a step word (``in_prog`` = 1)
   * - ``in_last``
     - in
     - 1
     - Last beat of a document
   * - ``in_prog``
     - in
     - 1
     - The transfer is a step word
   * - ``in_prog_addr``
     - in
     - 6
     - Step address of the step word
   * - ``in_credit``
     - out
     - 1
     - One-cycle pulse for each window buffer freed, and two pulses after
       reset and after BIST
   * - ``res_data``
     - out
     - 64
     - Column value
   * - ``res_column``
     - out
     - 3
     - Column number
   * - ``res_null``
     - out
     - 1
     - Column null flag
   * - ``res_last``
     - out
     - 1
     - Last column of the row (column 7)
   * - ``res_valid``
     - out
     - 1
     - A result in this cycle
   * - ``res_credit``
     - in
     - 1
     - One-cycle pulse, the top can take one more whole row
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts March C- on all nine macros
   * - ``bist_done``
     - out
     - 1
     - Level, set at the end of BIST, cleared by ``bist_start`` and
       ``rst_n``
   * - ``bist_fail``
     - out
     - 9
     - One flag for each macro, numbered as in MBIST_STATUS, valid with
       ``bist_done``
   * - ``scan_en``
     - in
     - 1
     - Scan enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - Test mode, forces the macro enables inactive
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, tied low in the RTL

A document is a run of beats with ``in_valid`` high and ``in_prog`` low,
ending with ``in_last``. The top sends a document only against an
``in_credit``, into a free window buffer, and sends step words only while
every engine is idle. Step words are written to the program memory.

The row for a document leaves as exactly eight results, columns 0 to 7 on
consecutive cycles with ``res_last`` on column 7, and only while the engine
holds a row credit. The engine counts ``res_credit`` pulses, from zero after
``rst_n`` and after BIST, and each row uses one. Rows leave in document
order.

After ``bist_start`` the engine runs BIST and then returns to its state after
reset, with both buffers free and two ``in_credit`` pulses. The program memory
contents are then unknown.
