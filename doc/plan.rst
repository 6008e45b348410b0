Dottyback-JPE specification
===========================

Dottyback-JPE extracts typed column values from documents in the binary JSON
encoding. It takes each document from the column decompressor on a 256-bit
AXI4-Stream, walks a compiled path program through it, casts the scalars that
the paths reach, and returns one projected row of eight 64-bit columns per
document on a 256-bit AXI4-Stream output. The walking is done by identical
engine partitions, to which whole documents are dealt in turn. Path programs
are loaded through AHB-Lite registers on the fabric clock. The block is built
on ASAP7 for a 1.4 GHz core clock, with full scan, March C- memory BIST on
every macro and an IEEE 1149.1 test access port. The chip holds four
instances, one for each query pipeline.

Everything that you can observe at the ports and registers is specified in
the interface specification. This document defines the data formats, the
function and the design.


Binary JSON encoding
--------------------

A document is a byte string of N bytes, where N is 1 to 8,192. Offsets are
byte offsets from the document's byte 0 and are 13 bits wide. Byte order is
little-endian everywhere, and byte i of a stream beat or window row is held in
bits 8i+7 to 8i.

Entries
~~~~~~~

The root descriptor and every table entry use the same 8-byte entry. Bytes 4
to 7 are read as a 32-bit little-endian word W.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - bytes 0 to 3
     - Key prefix, the first four bytes of the key, padded with zero bytes
       when the key is shorter than four bytes
   * - W[4:0]
     - Key length L, 1 to 22 (0 only in the root descriptor)
   * - W[17:5]
     - Value offset V
   * - W[30:18]
     - Key-string offset K, the offset of the first byte of the full key
   * - W[31]
     - Object flag. When it is 1, V is the offset of an object's key table.
       When it is 0, V is the offset of a scalar's tag byte.

Bytes 0 to 7 of every document are the root descriptor. Only its V and object
flag are used, and the root is normally an object.

Objects
~~~~~~~

An object is its key table of n entries at T, T+8, ..., T+8(n-1), where T is
a multiple of 8 and n is at least 1. The table has no header. The key strings
follow the table directly, in table order, so that K(i+1) = K(i) + L(i) and
the key count is taken from entry 0 as n = (K0 - T) / 8. Keys are unique
within an object. An empty object has no table and is written as the scalar
tag 0x06.

Entries are sorted in the encoding's key order, which compares the following
in turn:

#. the four prefix bytes as unsigned bytes from byte 0, which is the prefix
   read as a big-endian number,
#. the key length L,
#. the key bytes from byte 4 on, as unsigned bytes.

Keys with the same prefix and length therefore stand next to each other. For
example, the keys "price1", "price2" and "price10" are stored in that order,
whereas plain byte order would put "price10" second.

Scalars
~~~~~~~

A scalar starts with a tag byte at V, which can have any byte alignment.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Tag
     - Meaning
     - Following bytes
   * - 0x01
     - null
     - none
   * - 0x02
     - false
     - none
   * - 0x03
     - true
     - none
   * - 0x04
     - number
     - Byte V+1 holds the text length m (1 to 22), and bytes V+2 to V+1+m
       hold the decimal text.
   * - 0x05
     - string
     - Byte V+1 holds the length m (0 to 255), and bytes V+2 to V+1+m hold
       the string.
   * - 0x06
     - empty object
     - none

Every other tag is invalid. The number text is an optional minus sign (0x2D),
one or more digits, and optionally a point (0x2E) followed by one or more
digits. A plus sign, an exponent or a space is not allowed. Leading zeros are
allowed.

Bounds
~~~~~~

Every byte that a walk uses must lie below N, and a walk that needs a byte at
or past N gives null for its column. Window bytes at or past N hold stale data
and must never affect a result.


Path programs
-------------

A path program is up to 64 steps, one in each word of an engine's program
memory. A step carries a key of up to 22 bytes and a kind (END, DESCEND or
LEAF). A LEAF also names the target column, the cast type and a decimal
scale. The word layout and the codes are given in the interface
specification, section Step word.

A path is zero or more DESCEND steps followed by one LEAF step. The program
starts at step 0 and ends at the first END step, after the eighth LEAF step or
after step 63, whichever comes first, so a program holds at most eight paths.
A path that step 63 cuts off before its LEAF is ignored. Each path sets the
column that its LEAF names. A column that no path targets is null. When
several paths target one column, the path whose LEAF has the highest step
address sets it, even when its result is null.

Walk
~~~~

A walk starts with the current value (V, object flag) taken from the root
descriptor. A document of fewer than 8 bytes gives an all-null row. For each
DESCEND or LEAF step, with key k of length L, the walk does the following:

#. It checks that the current value is an object whose table offset T = V
   is a multiple of 8 with T + 8 <= N. It reads entry 0 and checks that
   K0 - T is a multiple of 8 and at least 8, and that K0 <= N. If any check
   fails, the column is null.
#. It searches the table for the entry whose full key equals k, that is the
   same prefix, the same length and all L bytes equal, with the key string
   below N (K + L <= N). If there is no such entry, the column is null.
#. For a DESCEND step, that entry's (V, object flag) becomes the current
   value. For a LEAF step, the value is extracted and cast.

Any search order that finds the entry is correct, because keys are unique and
the table is sorted. A table that is out of key order or holds duplicate keys
gives either the value of some entry with the step's key or null for that
column. Which one is not specified, and tests never use such tables.


Extraction and casts
--------------------

A LEAF whose entry has the object flag set gives null, because objects are
not cast. Otherwise the scalar at V is cast to the step's type.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Cast
     - Accepted tag
     - Result
   * - INT64
     - number
     - The text must have no point, and its value must lie in -2^63 to
       2^63-1. The result is the value in two's complement. "-0" gives 0.
   * - DECIMAL64
     - number
     - Let s be the step's scale and f the number of digits after the point
       (0 without a point). The result is the unscaled value at scale s.
       When f is at most s, it is the integer formed by all digits times
       10^(s-f). When f exceeds s, the digits after the s-th one past the
       point are dropped, and the magnitude grows by one unit when the first
       dropped digit is 5 or more. This rounds half away from zero, as a SQL
       cast to a decimal of lower scale does. The sign is applied last, and a
       result of zero is 0, not null (-0.004 at scale 2 gives 0). The
       rounded value must lie in -2^63 to 2^63-1, or the column is null
       (at scale 0, -9223372036854775807.5 gives -2^63 and
       9223372036854775807.5 gives null). A scale of 19 to 31 makes every
       value null. Release 1.1 gave null when f exceeded s.
   * - BOOL
     - false or true
     - 0 for false and 1 for true.
   * - STRING
     - string
     - A string of up to 8 bytes is packed little-endian, byte 0 in bits
       7:0, with zeros above. The empty string gives 0, not null. A longer
       string gives null.

Every other tag gives null, including null, the empty object, an invalid tag
and a tag of the wrong kind for the cast. The whole scalar must lie below N,
which means V + 1 <= N for null, false and true and V + 2 + m <= N for a
number or a string. Number text of length 0 or over 22, or text that breaks
the grammar, gives null. Overflow is checked exactly, after rounding, and
leading zeros never cause it.

A null column has the value 0 and its null flag set. A column is null when
any of the following holds:

* no path targets it,
* the document is broken (see the interface specification, section Input
  stream),
* the root or an object on the path is not an object or fails step 1 of the
  walk,
* a key is not found,
* the LEAF reaches an object,
* the cast fails.


Architecture
------------

The block has two levels. The engine partition is hardened once and placed
``NUM_ENGINES`` times, mirrored where its pins must face the other way. The
top level holds the stream logic, the registers, the TAP and the wiring
between engines. Each level has its own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 18 28

   * - Level
     - Module
     - Instances
     - Planned cells
     - Own macros
   * - top
     - ``jpe_top``
     - 1
     - 30,000
     - none
   * - engine partition
     - ``jpe_engine``
     - ``NUM_ENGINES``, planned 8
     - 36,000 each
     - 8 ``fakeram_256x64``, 1 ``fakeram7_64x256``

Engine units
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``window_fill``
     - Writes incoming beats as rows into the free window buffer and sends a
       credit when a buffer is freed.
   * - ``window``
     - Two 8 KB buffers of four ``sram_256x64`` each, read as 256-bit rows.
       Each macro of a buffer is one 8-byte lane with its own row address.
       Lane j holds the bytes whose offset satisfies (offset / 8) mod 4 = j,
       at row offset / 32. A read at an 8-byte aligned address A makes lane j
       read row A / 32, plus 1 when j < (A / 8) mod 4, and the lanes are
       rotated into order, so one read returns bytes A to A+31.
   * - ``prog_mem``
     - One ``sram_64x256``, one step a word.
   * - ``path_table``
     - Keeps the kind of each step as it is written and rebuilds the list
       of paths after every write and at the end of every reset, one path
       every three cycles. The kinds survive ``rst_n``, as the program
       memory's words do, and BIST clears them.
   * - ``path_seq``
     - Fetches steps, walks each path one level at a time, issues row reads
       and chases matched offsets. Up to three walks of one document are in
       flight, one in each stage of the search loop.
   * - ``key_cmp``
     - Compares four table entries a read against the step's key prefix and
       length, then verifies the full key of every candidate.
   * - ``extract_cast``
     - Aligns the scalar and casts it, with a fixed latency.
   * - ``result_buf``
     - Holds the columns of two documents and sends each row in column
       order, keeping the highest step address for each column.
   * - ``mbist``
     - Runs March C- on all nine macros, with one fail flag each.

Candidates for a key of more than four bytes are the adjacent entries with
the same prefix and length, which the key order guarantees. Their key strings
are contiguous, so in an object of up to four keys they span at most
7 + 4 x 22 = 95 bytes from the first candidate's 8-byte boundary. Three
32-byte verify reads, issued back to back, therefore cover every candidate.

A key of up to four bytes is decided by prefix and length alone, and its key
string is never read. The entry's prefix must therefore equal the key's
bytes, padded with zero bytes, as the encoding defines. An encoder that
writes other prefix bytes for a short key gets a wrong match or a false
null, and the block cannot detect it.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Unit
     - Clock
     - Function
   * - ``stream_rx``
     - ``clk``
     - Input skid buffer, so that ``s_axis_tready`` is driven by a flop.
   * - ``dispatch``
     - ``clk``
     - Deals whole documents to the engines in strict round-robin order,
       each against a credit for a free window buffer.
   * - ``broadcast``
     - ``clk``
     - Pipelined 256-bit trunks from the inner corner to every engine.
   * - ``collect``
     - ``clk``
     - Takes rows from the engines in dispatch order, which is engine order.
   * - ``row_pack``
     - ``clk``
     - Packs each row into two output beats behind a two-entry output
       skid buffer. ``m_axis_tready`` moves only its read pointer and valid
       bits, and the entries reach the pins through a multiplexer driven by
       eight copies of the read pointer.
   * - ``ahb_regs``
     - ``hclk``
     - AHB-Lite slave with the control and status registers.
   * - ``prog_cdc``
     - ``hclk`` to ``clk``
     - Four-phase request and acknowledge handshake that carries one 32-bit
       program word with its word index and step address into a 256-bit
       staging register in the core domain at the inner corner. The held
       word and the staging register are not reset, and the request falls
       only on the acknowledge.
   * - ``tap``
     - ``tck``
     - IEEE 1149.1 TAP controller with a 4-bit instruction register.
   * - ``bist_cdc``
     - ``tck`` and ``clk``
     - Carries the BIST request into the core domain, and the done flag and
       the held fail flags back.

Every engine port is registered inside the engine at the pin, and every top
net to an engine starts at a top flop. No combinational path crosses the
partition edge, so the engine's port budgets follow from the top floorplan.

An engine announces each free window buffer with a credit pulse. The top
starts each credit count at zero and an engine leaving reset announces its two
buffers, so nothing is sent to an engine that is still in reset. Every dealt
document gives exactly one row, and rows leave in the order in which the
documents arrived. A program-valid flag, cleared by ``rst_n`` and by BIST and
set by a committed load, stops dealing while it is clear. A BIST request is
held until dispatch has stopped at a document boundary, every dealt row has
left and every credit count is back at two. After BIST the top clears its
credit counts and each engine announces its buffers again. A program word
that arrives after ``rst_n`` or BIST, before every engine has announced
both buffers, waits for them.

Sizing
~~~~~~

``NUM_ENGINES`` is set in ``jpe_pkg``, within 5 to 8. It is the value that
brings the placed cell count of the whole block nearest to 320,000. An
engine's placed count is forecast as its synthesized count times 1.08 plus
five hold buffers for each SRAM input pin, or taken from the engine's first
placement. An engine has 856 SRAM input pins (74 on each ``fakeram_256x64``
and 264 on the ``fakeram7_64x256``), so the forecast adds 4,280 hold
buffers. On the planned 36,000 and 30,000 cells the rule would have chosen
seven engines (about 334,500 cells against 377,700 at eight).

The measured counts choose eight on every basis, and ``NUM_ENGINES`` is 8.
Synthesis of commit c9db9e5 gave 30,912 engine cells and 31,964 top cells.

.. list-table::
   :header-rows: 1
   :widths: 36 16 14 14 10 10

   * - Basis
     - Engine cells
     - Top cells
     - Seven engines
     - Eight engines
     - Nearest
   * - Forecast from synthesis
     - 37,665
     - 34,521
     - 298,176
     - 335,841
     - 8
   * - Engine placement and top placement
     - 33,089
     - 42,573
     - 274,196
     - 307,285
     - 8
   * - Engine final layout and the same top placement
     - 35,533
     - 42,573
     - 291,304
     - 326,837
     - 8

The engine counts come from the engine's placement and final layout on the
floorplan of commit 2199480, and the top count from the top placement with
the credits registered at the engines, which used the earlier engine views.
The top placement on the final engine views has 39,684 cells, which gives
323,948 at eight engines and the same choice. From placement to final layout the engine grew
by 2,444 cells, of which 380 are clock tree cells, so the forecast's 4,280
hold buffers were too many. The runs record (First synthesis and the engine
count) gives each run. Throughput scales with the count, and the floorplan
script places whatever count the package sets.


Cycle budget
------------

The search loop takes three cycles from one row address to the next. In the
first cycle the address flops drive the four macros of a buffer. In the
second the macros return their lanes into the row register, 218 ps after the
clock (240 ps with the 10% derate that the typical-only macro view needs). In
the third the lanes are rotated, the four comparisons and the entry select are
made, and the next address is formed. The read, compare and select cannot be
pipelined apart because each address depends on the previous row.

A level of an object of up to four keys takes one table read and at most
three verify reads issued back to back, so the next level's address is issued
at most 8 cycles after the table read's address when no other walk contends
for the window. A column of depth three is three levels and one read of the
scalar.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Row address to next row address
     - 3
   * - Level, key of up to four bytes
     - 3
   * - Level of up to four keys, longest case
     - 8
   * - Level, average for the planned workload
     - 5
   * - Column of depth three (3 x 5 + 3)
     - about 18
   * - Eight columns, one walk at a time
     - about 144
   * - Eight columns, three walks in flight
     - about 50 to 60
   * - Interval between documents to one engine (eight engines, 16 beats
       each)
     - 128

Counted one walk at a time, a 512-byte document needs 24 levels at 5 cycles
and 8 scalar reads at 3 cycles, which is 144 cycles against the 128 in which
each of eight engines receives its next document. That alone would limit the
input to about 889 beats per 1,000 cycles. With three walks in flight the
window takes a row address in most cycles and a document takes about 50 to 60
cycles, so the engines keep up with one input beat a cycle with margin.

The throughput goal is measured on the workload run of the testbench, with
512-byte documents (16 full beats), a program of eight paths of depth three
(two DESCEND steps and one LEAF), objects of up to four keys and
``m_axis_tready`` held high. The testbench prints ``FIGURE beats_per_kcycle``
and ``FIGURE engines``. The goal is at least 1,000 input beats accepted per
1,000 core cycles, scaled to eight engines as beats_per_kcycle x 8 /
engines. The workload run measures 1,000 beats per 1,000 cycles at
eight engines.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - SDC name
     - Frequency
     - Domain
   * - ``clk``
     - ``clk``
     - 1.4 GHz (714 ps)
     - Engines, dispatch, collection and BIST
   * - ``hclk``
     - ``hclk``
     - 800 MHz (1.25 ns)
     - AHB-Lite registers
   * - ``tck``
     - ``tck``
     - 50 MHz (20 ns)
     - TAP
   * - ``scan_clk``
     - ``scan_clk``
     - 100 MHz (10 ns)
     - Every scan flop in the shift mode

The three functional clocks are mutually asynchronous. Clock uncertainty is
20 ps for setup and 8 ps for hold in every mode. Setup closes at SS (0.63 V,
100 C), and hold closes at SS and at FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Clock
     - Kind
   * - ``rst_n``
     - ``clk``
     - Asynchronous assertion. One synchronizer at the top feeds a registered
       reset pipeline to the top logic and to each engine. One more beside
       each stream port gates ``s_axis_tready`` or ``m_axis_tvalid`` alone,
       so that both fall as soon as ``rst_n`` does.
   * - ``hresetn``
     - ``hclk``
     - Synchronous to ``hclk``, as AMBA releases it, and used directly as the
       synchronous reset of the fabric flops, so that the first transfer
       after reset is taken.
   * - ``trst_n``
     - ``tck``
     - Asynchronous reset of the TAP, as IEEE 1149.1 requires for a TAP that
       has no power-up reset of its own.

Functional flops use synchronous resets, so that every one of them can be
replaced by a scan flop, because no ASAP7 scan flop has an asynchronous
reset. A synchronizer's output falls asynchronously, so it reaches no
register input but the reset pipeline's first flop, or the flops behind a
port could take the fall at different edges. The TAP flops keep their asynchronous reset and are not on the scan
chains. The minimum reset lengths and what each reset does alone are given in
the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk``, ``hclk``, ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``bist``
     - ``clk``, ``hclk``, ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select of the macro
       wrappers held active
   * - ``shift``
     - ``scan_clk``, ``tck``
     - ``test_mode`` = 1. ``scan_en`` is left free, so that shift and capture
       paths are both timed at 10 ns.

In test mode the ``clock_mux`` wrappers put ``scan_clk`` on the core and
fabric clock trees, and the core reset synchronizer passes ``rst_n``
through unchanged. The stream ports' synchronizers have no such bypass. Every clock gate takes ``scan_en`` on its test enable.
Synthesis builds each ``clock_mux`` from one AND-OR cell and an inverter, so
that each clock reaches the tree through one arc. The core tree spans the L
and starts the engines early by their own insertion delay, so it is far
longer than the fabric tree. In test mode the paths between the two trees
are timed on one clock, and the layout delays the fabric tree's test clock
input, and only that input, by a buffer chain to the core tree's mean
arrival. Every repair after the clock tree sees the test mode beside the
main mode.

Three structures cross between the clocks, and nothing else does:

* ``prog_cdc`` carries program words and commits from ``hclk`` to ``clk``
  by a four-phase handshake whose data sits in hold registers that no reset
  clears,
* level signals (the HOLD bit towards the core, the status bits towards the
  fabric) pass through two-flop synchronizers,
* ``bist_cdc`` carries the BIST request level from ``tck`` to ``clk``, where
  its rising edge is detected, and the done flag and the held fail flags back.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

The flat timing check, which times the top and every engine copy as one
netlist, counts each port budget from a fixed arrival of the clock at the
ports. Each port path is timed from or to a virtual copy of its clock with
the same period and uncertainty, whose edge comes at the arrival below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Clock
     - SS
     - FF
     - Derivation
   * - ``clk``
     - 525 ps
     - 325 ps
     - Core tree to the engines' clock pins (335.7 and 210.9 ps, mean of the
       eight), plus the engine view's mean insertion at each pin's slew of
       15 to 27 and 8.7 to 14.5 ps (189.8 and 115.2 ps)
   * - ``scan_clk``
     - 475 ps
     - 290 ps
     - The same tree entered from the test clock's port (286.1 and 176.6 ps
       to the engines' pins), plus the same view insertion
   * - ``hclk``
     - 180 ps
     - 110 ps
     - Mean insertion of the fabric tree (181.9 and 109.9 ps)
   * - ``tck``
     - 205 ps
     - 125 ps
     - Mean insertion of the TAP tree (206.2 and 126.9 ps)

The core tree starts each engine early by the insertion delay that the
engine's timing view gives, and balances the top's registers to the engines'
registers. The sum of the two parts is therefore the designed arrival at
every register of the core clock, the port registers included. The parts
were read on release 1.3's final layout, and each figure is rounded to
5 ps. On that layout the mean arrivals of the stream, AHB, TAP and scan
port registers lie within 10 ps of the figures at both corners (the stream
outputs' 534.9 ps at SS the farthest), inside the 35.7 ps (5% of the core
period) that the port-skew check allows them from the mean arrival.
The figures stay fixed until the clock tree plan changes, and you then
derive them again in the same way.

The figure is an edge at the block's boundary, so no derate applies to it
and no clock path is common to it and a port register. The registers' own
clock paths keep their derates as usual.

A defined figure replaces the rule of the constraints, which count a budget
from the register nearest the mean clock arrival. Over both levels that mean
counts about 58,000 registers, the nearest of which lie thousandths of a
picosecond apart, so a change anywhere in either level picks another
register, often in another engine. A port's required time then follows the
clock path that the new register shares with the port register. Release
1.2's engine ECO moved the reference from engine 6 to engine 2. The clock
path that it shared with ``u_row_pack.read_select[5]`` became two buffers
shorter, and the reconvergence credit fell from 36.5 to 24.3 ps, so
``m_axis_tdata[175]`` lost 11.8 ps with no change on its own path. With the
figure, a port's required time moves only when the figure is changed.

The top's ECO stage holds its port paths to the same figure. For its own
session it raises each setup budget of a core clock input by the amount
that the figure lies above the late arrival of the reference register that
the budgets name, and each output budget by the amount that the late
arrival lies above the figure, plus 1 ps each. The constraints credit an
output path with the clock path that its register shares with the
reference register, which the flat check does not, and that credit is at
most the reference register's spread of early and late arrival. On release
1.5's top the register arrives at 461.0 to 532.7 ps at SS, so inputs get
1.0 ps and outputs 8.7 ps. The same credit lowers an output's hold
requirement, so the session also holds every core clock output against a
virtual clock at the figure's fast arrival (325 ps), which the slow corner
meets by far. The TAP inputs count from the register nearest the mean
``tck`` arrival, which at FF can lie well after ``tck``'s figure (125 ps),
so the session holds ``tdi`` and ``tms`` against a virtual clock at that
figure as well. That clock overstates their hold at the slow corner, and
their 8 ns setup budget covers the delay that the repair adds.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 12 32

   * - Macro
     - Wrapper
     - Size
     - Per engine
     - Pins
   * - ``fakeram_256x64``
     - ``sram_256x64``
     - 16.72 x 42.0 um
     - 8
     - all on the left edge, M4
   * - ``fakeram7_64x256``
     - ``sram_64x256``
     - 33.25 x 46.8 um
     - 1
     - all on the left edge, M4

Both macros have 218 ps from clock to output and 50 ps of setup in a
typical-only view, so every macro timing figure is an estimate. Their Liberty
charges 1.345 pJ on every clock edge, which is 3.77 mW at 1.4 GHz whenever the
clock runs. Each wrapper therefore gates its macro's clock with the access
enable. Read data is valid only in the cycle after a read, and the project's
own macro models drive X at every other time, so that a late or stale read is
seen in simulation.


Test
----

Each engine has four scan chains whose lengths differ by at most one flop,
and each ends in a lockup latch (``DLLx1``) before its ``scan_out`` pin. Each top chain is a
placement-ordered segment of top flops, a lockup latch, one engine chain and
the path to its ``scan_out`` port, which gives 4 x ``NUM_ENGINES`` chains. A
lockup latch also stands wherever a chain passes from the core clock tree to
the fabric clock tree. Top segments are balanced so that every chain is within
2% of the longest, and stitching must stay under 6% of the routed wirelength.
Scan flops are swapped in after the floorplan and stitched by location after
global placement.

``mbist`` in each engine runs March C- on all nine macros on the core
clock, in the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), down(r0).
Read data is compared in the cycle after the read, and a macro fails on any
mismatch. BIST is started from the TAP and its 72 fail flags (at eight
engines) and done flag are read back through the TAP. BIST must also pass in
simulation on the final routed netlist.

The TAP follows IEEE 1149.1 for its controller, instruction register, bypass
register and IDCODE register, as summarized in Su, Zeng and Liu, "Research on
the application of the IEEE 1149.6 standard in equipment testability design"
(in Chinese, 2016), section 1.1. The AC-coupled pin extensions of IEEE 1149.6
are not used, because the block has no pads, and there is no boundary
register. The instructions and data registers are given in the interface
specification, section Test access port.


Floorplan
---------

The outline is an L, the full rectangle less its northeast corner, where the
decompressor sits. Coordinates below are in um from the southwest corner.

Engine outline
~~~~~~~~~~~~~~

An engine is a rectangle at 62% starting utilization, counting its synthesized
cells and its macros over its core area. The floorplan script takes both
areas from the netlist. The core is as tall as a column of four window
macros with 0.48 um between stacked macros and one M4 track more, rounded up
to whole 0.27 um rows, and its width follows from the area, rounded up to
0.432 um (a common multiple of the site width and the M5 track pitch).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Cells, from the synthesized netlist
     - 4,360 um2
   * - Window macros, 8 x 16.72 x 42.0 um
     - 5,618 um2
   * - Program macro, 33.25 x 46.8 um
     - 1,556 um2
   * - Core at 62% utilization, 11,534 / 0.62
     - 18,603 um2
   * - Core height, 4 x 42.0 + 3 x 0.48 + 0.048, rounded to rows
     - 169.56 um
   * - Core width, 18,603 / 169.56, rounded up to 0.432 um
     - 109.728 um
   * - Die, with a 1.08 um margin on each side
     - 111.888 x 171.72 um, 19,213 um2

Stacked macros stand 0.48 um apart because each window macro's lowest M4 pin
lies 48 nm above its edge, and with abutting macros the wire from that pin
broke M4 spacing to the macro below. The window macros stand in two columns
of four on the engine's west and east edges, with their pins facing inward.
Lanes 0 and 1 are in the west column and lanes 2 and 3 in the east column,
and the two macros of a lane, one from each buffer, stand next to each other
so that the lane's buffer select stays local. The program macro sits on the
north edge, away from the engine's pins, and the logic runs between the
macro columns. The pins are on the south edge between the columns, grouped
from west to east as test and BIST, results, credits, the clock and the
input trunk. Release 1.5's final layout holds 37,354 cells, 609 of them
spares, at 68.0% utilization.

The outline is fixed from RTL freeze on. A later synthesis of the frozen
RTL can map to a slightly different area, and the floorplan then keeps the
outline for a core up to two grid steps wider or narrower than 62% would
give, and lets the starting utilization move instead. Release 1.5's cells
(4,429.2 um2) start at 62.4%.

L outline
~~~~~~~~~

The engines stand in a 3 x 3 arrangement less the northeast position. A
horizontal spine runs the full width between the middle and north rows, and a
vertical spine runs from the inner corner down to the south edge between the
middle and east columns. The spines hold the top logic and meet at the inner
corner, where the stream enters and where ``dispatch``, ``collect`` and the
program staging register sit. ``ahb_regs`` and ``tap`` sit at the west end of
the horizontal spine, and ``row_pack`` at the south end of the vertical one.
All other channels are plain and at most 12 um wide, the specification's
limit.

The floorplan script sets the columns one engine width plus the 12 um
channel, and then plus the 24 um vertical spine, apart. It sets the rows one
engine height plus the 12 um channel, and then plus the 40 um horizontal
spine, apart. Every position is rounded down to the 0.054 um site and the
0.27 um row, so that no channel grows past 12 um. With the final engine
outline of 111.888 x 171.72 um the regions are as follows.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Region
     - x (um)
     - y (um)
   * - West, middle and east engine columns
     - 0-111.888, 123.552-235.440, 259.200-371.088
     -
   * - Channel between west and middle columns (11.664 um)
     - 111.888-123.552
     -
   * - Vertical spine (23.76 um)
     - 235.440-259.200
     - 0-355.32
   * - South, middle and north engine rows
     -
     - 0-171.72, 183.60-355.32, 395.28-567.0
   * - Channel between south and middle rows (11.88 um)
     -
     - 171.72-183.60
   * - Horizontal spine (39.96 um)
     - 0-371.088
     - 355.32-395.28
   * - Notch (decompressor)
     - 235.440-371.088
     - 395.28-567.0

The full rectangle is 371.088 x 567.0 um and the notch is 135.648 x 171.72
um, so the L covers 210,406.9 - 23,293.5 = 187,113.4 um2, against the
191,484 um2 that the plan estimated. The eight engines take 8 x 19,213.4 =
153,707.3 um2, which leaves 33,406.1 um2 of spines and channels, and the
top's cells take about 6,600 um2 of it at placement on the final engine
views. The spine widths are therefore set by wiring, not by cells.

::

          x=0                 235.4 259.2    371.1
      y=567 +-------+--+-------+
            |  NW   |  |  NM   |  notch (decompressor)
    y=395.3 +-------+--+-------+--v--------+
            |   horizontal spine  stream in|
    y=355.3 +-------+--+-------+---+-------+
            |  MW   |  |  MM   |   |  ME   |
    y=183.6 +-------+--+-------+   +-------+
            |     south 12 um channel      |
    y=171.7 +-------+--+-------+   +-------+
            |  SW   |  |  SM   |   |  SE   |
        y=0 +-------+--+-------+-v-+-------+
                            stream out

Spine wiring
~~~~~~~~~~~~

The engines block M1 to M6 and the top's M7 runs north to south, so every
east-west top wire runs on M2, M4 or M6 in the horizontal spine or in the
south 12 um channel. M2 is left to the top cells. At 75% use of the M4 tracks
(48 nm pitch) and M6 tracks (64 nm pitch), a spine has 0.75 x (20.8 + 15.6) =
27.3 usable horizontal tracks per um of width. The west side of the inner
corner feeds five engines (NW, NM, MW, MM and SW, the last through the channel
between the west columns), and a cut just west of the inner corner crosses
these wires:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Wires
   * - Input trunk (data, byte count, valid, last, program flag and address)
     - 271
   * - Results and credits, 5 x 72
     - 360
   * - BIST start, done and fail flags, 5 x 11
     - 55
   * - Program word crossing from ``ahb_regs`` (word, index, address,
       handshake)
     - about 45
   * - Total
     - about 730

A 24 um spine would give 656 usable tracks, which is too few. The 40 um spine
gives about 1,090, so the cut uses about two thirds of them and leaves room
for the detours around the spine's own logic at the inner corner. Only the
32-bit AHB word and its address cross the spine because the program is staged
in the core domain at the inner corner, and ``collect`` sits at the corner so
that rows do not travel twice. The vertical spine is twice the width of a
plain channel because it carries the trunk to the south-row engines and the
packed rows down to ``row_pack``, and it has the vertical layers M3, M5 and M7
to itself.

The inputs of the two outer south-row engines cross the middle-row engine
above them on M7, where no buffer can stand. Each is driven by an inverter at
the foot of the horizontal spine, straight over its pin, so that the
unbuffered wire runs about 186 um, and each takes three times the M7 spacing
(0.096 um, two tracks), which keeps its coupling to its neighbours to about a
fifth of its capacitance. Their worst slew at sign-off is then 76% of the
engine view's limit at SS, against 99% at the least spacing (runs record,
Release 1.1). The scan chains into the south-west engine end on flops in the
horizontal spine and reach their lockup latches beside the engine's pins
through four buffers held in the channel between the west columns. Where the
latch's leaf of the clock tree comes too early for that crossing, the ECO
stage delays the latch's clock.

Each engine's returned credit is registered in a top flop in the channel
beside the engine's pin, as the engine's output budget assumes. The
south-west engine takes the west trunk, because on the south trunk its input
wires filled the 12 um channel above the south-middle engine. These widths
carry the routed top of the closure pass with no router violation (runs
record, Closure pass).

Pins
~~~~

The input stream, ``clk`` and ``rst_n`` enter on the inner edge where it meets
the horizontal spine, just east of the inner corner and facing the
decompressor. The output stream leaves on the south edge at the foot of the
vertical spine, toward the projection sink. AHB-Lite, the TAP and the scan
ports are on the west edge. The engine's pins are on its south edge. North-row
engines face their pins south onto the horizontal spine, middle-row engines
face north onto it, and south-row engines face north onto the 12 um channel,
which the vertical spine and the channel between the west columns feed.

The engine's pin shapes are fixed by ``flow/engine/pins.txt``, a table
generated from release 1.2's routed engine, whose pins equal release
1.1's. A new engine netlist therefore keeps every pin where the top's wires
and the integration floorplan expect it. The top's pins are placed by
rule and come out the same for every netlist.

Layers and cells
~~~~~~~~~~~~~~~~

The engines route on M1 to M6. The top routes signals on M1 to M7 and uses M8
and M9 for power only, since the bump grid's straps leave them almost no
tracks. SLVT cells are at most 25% of the cells, and LVT is the
main flavor.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells for metal-only changes after the
base layers are frozen. The spare stage of each level's flow places the
groups after the tap cells, the power grid and the scan swap and before
global placement, as fixed cells, so that placement, repair and the tree
work around them. The grid's rails run along every row, so the spares
join the supplies as every other cell does. Spare instances are named
``spare_g<group>_<kind>_<number>``.

A group holds one cell of each kind below, in the cell and drive that the
level's own netlist uses most for that kind, counted after the scan swap
over both flavors. Spares are LVT, the flavor of every register, which
leaks less than SLVT. ASAP7 has no 2:1 multiplexer cell, and synthesis
builds one from AO22 and an inverter, so the group's multiplexer is an AO22
with one of the group's inverters on its select, and a group holds at
least two inverters. The flop is the SDFH that every register of
the level becomes, so that a register can be added by metal.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Kind
     - Cells the level uses
     - Engine's choice (share of the kind)
     - Top's choice (share of the kind)
   * - inv
     - INVx*
     - INVx1 (93%)
     - INVx1 (99%)
   * - buf
     - BUFx*
     - BUFx2 (4 of 4)
     - BUFx2 (38%)
   * - nand2
     - NAND2x*
     - NAND2x1 (95%)
     - NAND2x1 (8 of 11)
   * - nor2
     - NOR2x*
     - NOR2x1 (97%)
     - NOR2x1 (100%)
   * - aoi
     - AOI*x*
     - AOI21x1 (64%)
     - AOI21x1 (10 of 17)
   * - oai
     - OAI*x*
     - OAI22x1 (82%)
     - OAI22x1 (85%)
   * - xor2, xnor2
     - XOR2x*, XNOR2x*
     - XOR2x2 (88%), XNOR2x2 (85%)
     - XOR2x2 (6 of 6), XNOR2x2 (4 of 4)
   * - mux2
     - AO22x*
     - AO22x1 (82%)
     - AO22x1 (81%)
   * - flop
     - SDFHx*
     - SDFHx1 (100%)
     - SDFHx1 (100%)
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - one TIELOx1 for every 16 spare inputs, one TIEHIx1
     - as the engine

Every register and clock gate must lie within 25 um (x plus y) of a group
that holds every kind. The stage samples the free rows every 2 um and
chooses group places until every sample lies within 21 um of a group's
centre, which leaves 4 um for the group's own width and a register's. The
reach thus sets the number of groups: 29 in the engine, whose logic fills
one block between the macros, and 97 in the top, whose logic runs along
narrow channels.

The spare area is measured against the level's functional standard
cells, that is every standard cell but spares, tap cells and fill. The
stage aims at 1.8% of the level's cell area after the scan swap, within
the 1% to 3% that the release asks for. That leaves about 1.5%
once repair and the tree have added their cells, enough for a few
hundred gates of fixes in the engine. The budget is shared out over the
groups. Past one cell of each kind, each added cell goes to the kind that
is furthest below its share of the level's cells, so the engine's groups
take 5 inverters and 4 flops. In the top, the least content (two
inverters and one cell of each other kind) in its groups already takes
2.7% of the cells after the scan swap, so its groups hold no more.

The figures below are those of ``flow/check/spares.tcl`` on release
1.5's build, placed and final. The spare area is given against the
functional cells' area.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Engine
     - Top
   * - Groups
     - 29
     - 97
   * - Cells in a group
     - 21
     - 14
   * - Spare cells
     - 609
     - 1,358
   * - Spare area, um2
     - 81.6
     - 149.9
   * - Share, placed and final
     - 1.61% and 1.51%
     - 2.30% and 2.22%
   * - Farthest register or clock gate, placed and final, um
     - 22.1 and 22.0
     - 21.9 and 22.0

Every spare input is tied low through the group's own tie cells, and every
output is left open. The flops' clock pins are tied low, so they load no
clock tree, and the scan stitch skips them. Spares and their tie nets
carry the do-not-touch flag. ``make spare-check`` measures reach and area
on each placed level, and ``make spare-check-bad`` runs the same check on
a copy of the placed engine whose spare flops are renamed, which must
fail.

The four revision cell pairs of the IDCODE version field are placed by the
same stage, fixed and side by side, at the free place nearest the ``tck``
pin.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The power and ground bumps alternate on one 50 um grid over the whole L. Each
rail's bumps then form a checkerboard of the 50 um sites, with the nearest
bumps of one rail 70.7 um apart on the diagonal and 100 um apart along a row
or column. The sites are taken at (25 + 50i, 25 + 50j) um, VDD where i + j
is even and VSS where it is odd. The grid script keeps a site when its whole
16 um pad lies inside the L, which gives 36 VDD and 35 VSS bumps on the
current outline. The grid is designed and signed off with this reading. A
denser reading, with each rail on its own 50 um grid, is used only if the
customer confirms it.

M9 straps run north to south and M8 straps east to west, each in a VDD and
VSS pair under every column and row of bump sites, so that every bump lands on
a strap of its own rail. The top's IR analysis feeds the grid at bump-sized
points on the M9 straps. M7 straps take the supply down to each engine's M6
straps and to the grid of the top's own logic. Inside an engine the grid is
M1 and M2 rails along the cell rows with M5 straps every 2.16 um and M6
straps every 4.32 um, and its supply pins are on M6. At the top the M8 and
M9 straps are 2.0 um wide, VDD and VSS alternating every 3.125 um, and the
M7 straps are 0.544 um wide at a 10.8 um pitch. The top's rails reach M7
through 0.12 um M5 straps centred under the M7 straps every 10.8 um and
0.288 um M6 straps every 5.4 um, the stack of the engine's grid. V6 to V8 take
cut pitches of 78, 78 and 114 nm, since the default via arrays break the
kit's cut spacing.

The specification's IR limit is 3% per rail at 1.25 times peak load, so at
peak load the static drop must stay at 3% / 1.25 = 2.4%. The drops of the two
levels add, and the limit is shared as 2.0% on the top grid from the bumps to
the engine pins and 0.4% inside an engine. Peak load is all engines walking
deep programs while their windows fill, taken from the peak run's activity
(Peak load and power activity, below). For IR each ``fakeram_256x64`` counts at least 3 mW and each
``fakeram7_64x256`` at least 4 mW when accessed every cycle. Liberty's 3.77 mW
covers the first, and 0.25 mW is added to the second. With every macro clocked
in every cycle the macros draw at most 8 x (8 x 3.77 + 4.02) = 273 mW, and the
clock gating in the wrappers lowers this to the accessed macros only.

The engine's M5 straps stand every 2.16 um because at a 4.32 um pitch its
drop read 0.425% on VDD and 0.449% on VSS, over its share. A first top grid
with M6 straps every 10.8 um, 1.6 um M8 and M9 straps and one fed M9 strap a
bump read 2.42% and 3.58% against the top's share. Both readings are in the
runs record, Closure pass.

The figures below come from release 1.5's engine record run and top record
run, at TT on the peak run's activity, and the sum from the project's
``ir-sum`` check on the engine's release run and the top's record run.
Both levels are within their shares. The figures are estimates, because
the macros' power is only what their Liberty and the added 0.25 mW state.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Share
   * - Engine
     - 38.6 mW
     - 0.225%
     - 0.266%
     - 0.4%
   * - Top
     - 341.0 mW, engines included
     - 1.59%
     - 1.53%
     - 2.0%
   * - Sum of both levels
     -
     - 1.82%
     - 1.79%
     - 2.4%

Peak load and power activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's peak load is every engine walking deep programs while its
window fills. The RTL bounds each macro's access rate in that state. The
address stage of ``path_seq`` issues at most one operation a cycle, every
table, group, verify or scalar read enables the four lanes of the buffer being
walked, and every table read or LEAF step also reads one step word. Dispatch
sends one beat a cycle to one engine, so while every engine takes its share of
the input, the buffer being filled is written in one cycle of eight on average
(in every cycle while its own document arrives). Program words are written
only while every engine is idle. The two buffers swap roles with each
document, so over many documents every ``fakeram_256x64`` sees the mean of the
read and write rates.

The table gives the rates per macro instance and core cycle. The bound is
derived from the RTL as above. The two runs were counted on the macro enables
of engine 0 in simulation, over each run's steady window. The workload run's
window is the 3,840 cycles from the first beat of document 16 to the last
beat, and the peak run's is the 2,639 cycles between its figures
``peak_start_ns`` and ``peak_end_ns``. The eight engines agree within 4% in
the workload run and within 0.2% in the peak run.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Rate
     - Bound
     - Workload run
     - Peak run
   * - ``fakeram_256x64`` of the buffer being walked, reads
     - 1
     - 0.378
     - 0.818
   * - ``fakeram_256x64`` of the buffer being filled, writes
     - 0.125
     - 0.121
     - 0.125
   * - ``fakeram_256x64``, mean over both buffers
     - 0.563
     - 0.249
     - 0.472
   * - ``fakeram7_64x256``, reads
     - 1
     - 0.181
     - 0.727
   * - Share of cycles in which the engine holds a document
     - 1
     - 0.45
     - 0.94
   * - Macro power per engine at 3 mW and 4 mW for a macro accessed every
       cycle
     - 17.5 mW
     - 6.7 mW
     - 14.2 mW

The workload run does not reach the peak. Its paths are three levels deep and
most of its keys are five to seven bytes long, so many levels take verify
reads without a step read. An engine walks a 512-byte document in about 59
cycles and then waits for the next one, which arrives every 128 cycles.

The peak run (``+test=peak``, case ``peak``) loads eight paths of depth eight,
which fill the 64 program steps. Every key is at most four bytes long and every
object has at most four keys, so each level is one table read with its step
read. The run streams 256 documents of 352 bytes (11 beats) with
``s_axis_tvalid`` and ``m_axis_tready`` held high. An engine walks such a
document in about 83 cycles and receives the next one every 88 cycles, so
every engine walks in 94% of the cycles while the input takes one beat a
cycle. The buffer being walked is read in 82% of the cycles and not in every
cycle, because a document starts only into an empty pipeline and its last
walks run with fewer than three in flight. Shorter documents would not raise
the read rate, since the engines would then set the pace, and they would lower
the write rate.

Both sign-off configurations take the activity for power and IR drop from the
peak run, between its figures ``peak_start_ns`` (the first beat of document
2 x engines) and ``peak_end_ns`` (the last input beat). The workload run still
gives the throughput figures. At the top, every engine counts with the power
of the engine's own run, which reads the same window in engine 0. The
power and drops that this activity gives are under Power grid and IR drop,
above.


RTL freeze
----------

The RTL is frozen from the commit that adds this section on. Its last
changes came from reports and failing tests of the first full pass: the
program staging write (the mutation base run), row credits during BIST (a
failing test), and the two-entry output skid buffer (the top's setup miss
from ``m_axis_tready`` into the output stage and its test-mode hold). A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

At freeze the outline figures that the 62% starting utilization gives are
those derived under Floorplan above:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Engine outline
     - 111.888 x 171.72 um, 19,213.4 um2 (core 109.728 x 169.56 um at 62%
       of 11,534 um2 of cells and macros)
   * - L outline
     - 371.088 x 567.0 um less the 135.648 x 171.72 um notch
   * - L area
     - 187,113.4 um2, of which the eight engines take 153,707.3 um2


Known weaknesses
----------------

* The invariant assertions in ``dispatch``, ``collect`` and ``result_buf``
  were removed in commit c9db9e5. Gate-level runs start from a random state,
  and the assertions fired before the reset pipeline had cleared the counts
  that they judged. The invariants (credit counts of 0 to 2, no credit taken
  from a count of zero, no result without a reserved slot, no BIST start
  while a result slot is full, and no write into a result slot that is not
  open) are therefore checked only at the ports, by the bench's row order
  and content checks.
* A key of up to four bytes is matched on its prefix and length alone, so a
  document whose prefix bytes differ from its key string is not detected.
* Every timing and power figure on a path through a macro rests on the
  typical-only fakeram views and is an estimate.
