Release 1.4: core-reset faults mended, both levels laid out again
=================================================================

Release 1.4 mends four faults of release 1.3's RTL at a core reset and
lays both levels out again from ``rtl/``, with the same outline, pins,
spare plan and revision cells. Flow figures come from each stage's summary
file, check figures from the check's log and sign-off figures from each
run's ``report.json``, all on the release build: a clean clone of commit
0e47fbf with an empty ``build/``, brought to the later commits by
``make``, which ran again only the stages whose inputs changed.

The faults and their tests
--------------------------

Each fault was shown first by a test that fails on release 1.3's RTL
(commit 5bddfed, the bench's ``reset_core`` and ``tap`` runs, built from
release 1.3's ``rtl/`` beside the new bench), then mended in its own
commit.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault
     - Release 1.3
     - Release 1.4
   * - A PROG word written in reset or just after it gets ERROR on an idle
       block (``dispatch``, commit 4fd3f8a)
     - 9 of 15 points refused, from -6.6 to +4.4 ns about the rise of
       ``rst_n``; no load opens. After BIST: 0 of 3 refused.
     - 0 of 15 refused, LOAD_OPEN = 1 at each; after BIST 0 of 3
   * - ``rst_n`` loses the program: steps written before it read as END
       (``path_table``, commit e0289af)
     - every column null after a reload of step 2 alone; 259 of 267
       rows match
     - 267 of 267 rows match
   * - ``s_axis_tready`` and ``m_axis_tvalid`` stay high until the first
       edge after ``rst_n`` falls (``stream_rx``, ``row_pack``, commit
       fa5a497)
     - a beat passes on each stream at the first edge of each of 14
       pulses: 28 transfers with ``rst_n`` low
     - 0 transfers
   * - The synchronizer's asynchronous fall reaches the D logic of flops
       that must agree (same commit)
     - ``make reset-reach`` on the synthesized top: 13 stray endpoints
       (``read_select[0..7]``, ``entry_valid[0..1]``, both pointers,
       ``s_axis_tready``)
     - 0 stray endpoints, on the synthesized and the final netlists

The first mend holds a program request in dispatch until every credit
count has been full since the last ``rst_n`` or BIST start; the case after
BIST passed on release 1.3 as well, and the same wait covers it. The
second clears the path table's step kinds only at BIST, and finds the
first stop by a prefix OR, so that unknown kinds above the END step stay
out of a four-state simulation (``reset-xprop`` passes on the RTL and the
final netlists). The third and fourth gate each stream handshake pin with
a reset synchronizer of its own, whose output reaches no register, and
reset every flop behind the ports from the pipelined reset alone.

The bench's ``load_program`` no longer retries a refused first word,
which had hidden the first fault in every run that loads after a reset.
All twelve bench runs pass in both simulators, and the bench check of the
sign-off command passes 18 of 18 items.

The crossing entry
------------------

The ``rst_n`` entry of the top's configuration, scheme reset, named no
``to`` and so took every crossing from ``rst_n`` in the functional and BIST
modes. It now lists the core synchronizer, the reset pipeline's first flop
and the two stream port synchronizers. The crossing check was run with
``--only crossings`` on each design's synthesized netlist, linked into a
database without placement:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Entry
     - Release 1.3's netlist
     - Release 1.4's netlist
   * - as in release 1.3
     - ``rst_n`` crossings into the synchronizer's two flops and the
       pipeline's first flop, all taken
     - (not run)
   * - ``to`` the core synchronizer alone
     - ``rst_n`` to ``u_reset_pipeline.stages[0]`` unlisted in func and
       bist
     - (not run)
   * - ``to`` as committed
     - every ``rst_n`` crossing taken; the 13 flops are not listed
     - all seven ``rst_n`` crossings taken
   * - on the final layout (whole runs)
     - (not run)
     - crossings passes, 14 of 14 items

The check lists a crossing into the pipeline's first flop, which samples
the synchronizer's output, but none into the 13 flops whose synchronous
reset logic took the same output on release 1.3. It therefore does not
see a path from a synchronizer's asynchronously asserted output through
a flop's synchronous reset logic, and ``make reset-reach`` stands in for
that part. Both synthesized-netlist runs also listed 32 unlisted crossings
from ``scan_in`` into the engines, because scan is stitched only in the
layout; the configuration's ``[[inserted]]`` entry covers them there.

Layout
------

The first top built from the new RTL stopped at global route (the flow
stops at a setup miss of over 10% of the period):

.. code-block:: text

   route: setup misses by 87.6 ps at global route, more than 71.4 ps
   u_core_reset_sync.stages[1] -> m_axis_tvalid   -86.2 ps

The core synchronizer stands by the ``rst_n`` pin at the inner corner,
395 um from ``m_axis_tvalid`` on the south edge. Each stream port now has
a synchronizer of its own, without a test bypass, which would have run
``rst_n`` combinationally to the pins. Left to the placer they stayed by
the ``rst_n`` pin (-78.3 ps at global route), so placement now fixes them
at their pins for global placement (commit c734a95); global route then
read +5.8 ps and the ECO stage +10.9 ps.

That top passed the sign-off checks in its record run but for the level
check (the engine's own run had judged another build's GDS, equal but for
its dates), and the flat check failed hold on the AHB inputs:

.. code-block:: text

   flat_timing: FAIL func_ss, setup 12.7 ps, hold -19.4 ps
   hwdata[12] -> u_prog_cdc.hold_word[12]   clock at the register 300.8 ps

The fabric tree's mean insertion had grown to 283.6 ps at SS, against the
180 ps of the specification's port timing reference. Every fabric
register stood within x 0 to 240 um and y 360 to 387 um, but the lockup
latch of scan chain 29, clocked by the fabric tree, stood at (240, 193)
um beside the first core flop after it, and the tree builder balanced the
whole tree to it. The latch now stands at the flop whose tree clocks it
(commit 3ec2210). The fabric tree then read 105 to 218 ps at the clock
tree stage, as on release 1.3's scripts (103 to 207 ps), and the AHB port
registers' mean arrival 191.7 ps at SS.

With the latches moved, the flat check missed on two port paths of the
core clock:

.. code-block:: text

   flat_timing: FAIL func_ss, setup -4.9 ps, hold 19.6 ps
   m_axis_tready -> u_row_pack.read_select[3]   clock at the register 447.2 ps
   flat_timing: FAIL func_ff, setup 144.1 ps, hold -3.8 ps
   s_axis_tready (output)                       required 333.00, actual 329.20
   flat_timing: FAIL shift_ff, setup 513.6 ps, hold -2.0 ps

The top's ECO stage raises the port budgets of its own session so that
its repairs keep the flat check's fixed arrival. It measured the reference
register by searching again for the register nearest the mean arrival,
and that search picked ``u_collect.slot_data[1537]`` (late arrival 514.8
ps at SS) while the budgets count from ``u_collect.result_column[6]``
(507.2 ps): inputs got 11.2 ps where 18.8 ps were needed. The stage now
reads the register that the written budgets name. Output hold had no such
term: an output's hold counts from the reference register's late arrival
less the clock path that it shares with the launching register, 291.1 ps
for ``s_axis_tready`` at FF, where the flat check asks for 333 ps. The
stage now also holds every core clock output against a virtual clock at
the fixed fast arrival of 325 ps (commit 8cc81ad). On the same routed top
the ECO stages then ended at +11.6 ps setup and +3.3 ps hold at FF, the
new output holds included, and the flat check passed every mode and
corner.

Results against release 1.3
---------------------------

Sign-off figures of the record runs, against release 1.3's record:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Engine 1.3
     - Engine 1.4
     - Top 1.3
     - Top 1.4
   * - Setup slack at SS (ps)
     - +16.9
     - +23.8
     - +19.2
     - +20.2
   * - Hold slack (ps)
     - +6.8
     - +7.9
     - +8.3
     - +3.3
   * - Power at TT on the peak run (mW)
     - 38.5
     - 38.6
     - 341.2
     - 341.4
   * - Static IR drop at peak load
     - 0.194% VDD, 0.174% VSS
     - 0.196% VDD, 0.184% VSS
     - 1.51% VDD, 1.87% VSS
     - 1.57% VDD, 1.38% VSS
   * - Wire length (um)
     - 299,053
     - 302,044
     - 864,135
     - 868,710
   * - Cell area (um2)
     - 5,341.1
     - 5,382.1
     - 7,099.4
     - 6,925.3
   * - Synthesized cells
     - 30,152
     - 31,158
     - --
     - 30,559

Project checks on the release build (commit 8cc81ad, the same layouts as
3a64da9):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``design-figures``
     - 323,854 functional cells (8 x 35,291 + 41,526), 1.2% over the
       planned 320,000; 5,998 spare (8 x 580 + 1,358); SLVT 14.0%; top
       chains of 1,827 to 1,828 flops, engine chains of 1,523 to 1,524
   * - ``flat-timing``
     - func and bist +4.2 ps at SS and +145.4 ps at FF, shift +369.9 and
       +513.6 ps; hold +26.1 ps at SS and +8.0 ps at FF
   * - ``port-skew``
     - every interface within 35.7 ps of the mean arrival, largest 20.1 ps
   * - ``engine-input-slew``
     - worst ``in_bytes[5]`` of engine 6, 81.5%, 77.9% and 76.1% of the
       limit at SS, TT and FF (release 1.3: 70.4% at SS)
   * - ``ir-sum``
     - VDD 1.77%, VSS 1.57%, limit 2.4%
   * - ``reset-xprop``, ``reset-reach``, ``scan-shift``, ``bist-gate``,
       ``round-gate``, ``mutant-proofs``
     - pass; ``reset-reach-bad``, ``scan-shift-bad``, ``bist-bad`` and
       ``round-gate-bad`` fail as they must
   * - ``make spare-check``, ``make handoff``
     - engine 29 groups, 1.52% and 21.9 um final; top 97 groups, 2.21%
       and 23.1 um; 32 view checks pass; both hand-off abstracts equal
       release 1.3's byte for byte (``jpe_top.lef`` from a rebuild of
       release 1.3's commit)

The engine's setup margin rose by 6.9 ps on a fresh placement. The top's
least hold slack fell to +3.3 ps at FF, from ``m_axis_tready`` into
``u_row_pack.read_select[4]``: the ECO stage's setup repair shortened
those paths for the flat check, whose least setup slack (+4.2 ps) lies on
the same inputs, and its hold repair stops at a margin of 3 ps. The read
selects are clocked about 75 ps before the port figure, which squeezes
this input between setup and hold. The top's VSS drop fell from 1.87% to 1.38%. The engine
synthesizes to 1,006 more cells than release 1.3's, which was not traced to
its parts.

.. image:: top_final_1_4.png
   :width: 280px
   :alt: Routed top of release 1.4

The picture is ``make top-picture`` on the release build, reduced by
``runs/shrink_picture.py``.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Result
     - Time
   * - ``make engine top`` from an empty ``build/`` at 0e47fbf
     - both levels to GDS and views
     - 913 s
   * - ``signoff run signoff/jpe_engine.toml --record`` at 0e47fbf, on the
       work tree's build of the same engine files
     - SIGNOFF PASS, 28 checks, record written
     - 1,125 s
   * - ``signoff run signoff/jpe_top.toml --record`` at 0e47fbf
     - SIGNOFF FAIL, levels; 28 other checks passed
     - 3,256 s
   * - ``signoff run signoff/jpe_engine.toml --release`` at 0e47fbf, with
       the engine record rows that 3a64da9 commits
     - SIGNOFF PASS, 29 checks, the record compared
     - 1,063 s
   * - ``make top`` at 3ec2210
     - the top from placement on; flow +11.6 ps
     - 13 minutes
   * - ``signoff run signoff/jpe_top.toml --record`` at 3ec2210
     - stopped after 15 minutes, when the flat check had failed
     - --
   * - ``make top`` at 8cc81ad
     - flat reference, ECO and GDS stages; flow +11.6 ps, hold +3.3 ps
     - 98 s
   * - ``signoff run signoff/jpe_top.toml --record`` at 8cc81ad
     - SIGNOFF PASS, 29 checks, record written
     - 3,020 s
   * - own checks at 8cc81ad, one by one, and ``make handoff``
     - every check passes
     - about 13 minutes
   * - ``make equiv`` at 3a64da9
     - engine 19 s, top 9 s, both equivalent
     - 30 s
   * - ``signoff run signoff/jpe_top.toml --release`` at 3a64da9
     - SIGNOFF PASS, 30 checks, the record compared
     - 2,812 s


What failed or went unchecked
-----------------------------

* The engine's record and release runs were made at 0e47fbf, the record
  run on the work tree's build; the engine's files are the same in the
  release build and at 3a64da9 (``runs/release_1_4.sha256``).
* The first top record run failed only the level check, because the
  engine's own run had judged the work tree's GDS, whose dates differ from
  the release build's. Its figures were replaced by the last record run.
* The crossing check does not see a path from a synchronizer's output
  through a flop's synchronous reset logic. ``make reset-reach`` stands
  in for that part, on the netlists alone.
* The bench runs with zero delays and samples the handshakes 5 ps before
  each edge. That the gated pins fall without a glitch rests on their
  form, a register ANDed with a synchronizer's output.
* The top's hold margin is +3.3 ps and the flat check's least setup slack
  +4.2 ps, at ``u_row_pack.read_select[6]``, whose clock arrives about 75
  ps before the port figure. Neither was traced further.
* The engine's 1,006 more synthesized cells were not traced.
* The IDCODE version reads 4'h2, as in release 1.3.
* No CI run of a release 1.4 commit was timed on an idle machine.
* The spare plan's review findings R3-2, R3-4, R3-5, R3-9 to R3-11,
  R3-14, R3-15 and R3-18 stay open.
