Mutant survivors
================

The mutants check passed at both levels, but the top met its all-modules
bar of 26 of 30 with no margin, and eight survivors at each level had not
been analysed. Each survivor was read against the RTL and, where it could
change a row, simulated on a copy of the RTL with the mutation written in
by hand (``build/mut/sim``). The survivors fall into three groups: those
that change a row under inputs that no case had, those that change nothing
at the ports, and those that change only how many cycles a walk takes.

Cause
-----

Two survivors change rows. The top's survivor 90 inverts the walk
condition in front of ``walk_reads`` in ``path_seq``, so a walk that goes
to its verify reads leaves its own read count stale and sets the counts of
the other walks instead. A walk that needs three verify reads then stops
after two when another walk of the same document has just verified two
candidates. No case had two walks verifying in one document with the
deciding byte in the third read. The engine's survivor 108 holds
``first[3]`` at 0 in the select of ``short_object``, so a LEAF whose key
is the fourth entry of a table read and whose value is an object is read
as a scalar at the object's table. No case put such a key at the fourth
entry with a table whose first byte is a valid tag.

Fix
---

The ``directed`` run now ends with a search case that the bench builds
itself, with a program of its own (see the bench's guide, The search case).
Its first document has two 22-byte candidates at the root for the first
walk and four 22-byte candidates in a child for the second, where the
third candidate differs from the key only in a byte of the third verify
read. Its second document has the key ``d`` at the fourth entry, holding an
object whose table starts with a true tag. The reference model gives the
same rows as the bench (column 0 is 2 and column 1 is 14, and then all
null). No run was added, because the top already has the check's twelve.

Each new row was seen to fail on a mutated copy of the RTL, in the
``directed`` run::

    survivor 90:  MISMATCH search document 0 (row 198) column 1: expected 000000000000000e null 0, got 000000000000000d null 0
    survivor 108: MISMATCH search document 8 (row 206) column 2: expected 0000000000000000 null 1, got 0000000000000001 null 0

The engine's survivor 9 (``access_bound[15]`` in ``key_pattern`` held at
0) fell to the same case, in the check's own engine run.

Proofs
------

The engine's survivor 97 holds ``emit_walk`` at 1 in ``emit_close``, which
then differs only in cycles with no item. ``checks/mutant_proofs/prove.tcl``
reads ``path_seq`` as written and a copy with the mutation, matches every
signal by name except those that the mutation changes, and proves all
matched signals, the outputs among them, equal by induction (target
``mutant-proofs`` in ``checks/mutant_proofs.mk``). Each proof is listed
with its edits in ``checks/mutant_proofs/proofs.tcl``. The target runs
both proofs below in about 4.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Proof
     - Mutation
     - Result
   * - ``path_seq_close``
     - engine survivor 97, ``emit_walk`` held at 1 in ``emit_close``
     - 5,888 of 5,888 proved, 1 min 19 s
   * - ``path_seq_close_control``
     - ``launch_done`` dropped from ``emit_close``, which must fail
     - fails on ``item_close_valid``, as it must

The proof compares ``item_close`` only together with ``item_valid``. That
part rests on reading the RTL: ``extract_cast`` delays the close flag beside
the valid flag by the same fixed latency, and ``result_buf`` reads it only
in ``wr_valid && wr_close``.

The top's survivor 98 loads ``a_phase_copy`` in every cycle in which the
continuing walk does not take the address flops, where the RTL loads it
only for a pending verify read. The same proof with the key pattern and the
compare outputs unmatched did not finish. Induction of depth 5 ran out its
25 minutes, induction of depth 3 was stopped after 20 minutes and a bounded
proof of depth 5 after 13 minutes. It stands on an argument. The phase is
read only by the key pattern of a verify read, and every verify read loads
the phase in the cycle that it enters the address flops, from the
continuing walk or from the pending walk, as in the RTL. A table, close or
launch operation loads a different phase, but its compare reads only the
prefix and length, never the pattern, so no row changes.

Survivors that stand
--------------------

The check itself did not prove these, so they still count as survivors.
Numbers are those of ``top_after`` and ``engine_after``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Survivor
     - Why it stands
   * - Top 7, ``window_fill.bad_beat`` held at 0 in ``next_count``
     - A beat with non-contiguous ``tkeep`` breaks the document through
       ``next_broken`` whatever the count does. The larger count only moves
       later writes within that document's own buffer and changes the
       length of a broken document, which no walk reads. Argument, not a
       machine proof.
   * - Top 11 (window lane enable held at 1), top 21 and engine 11
       (program memory read enable held at 1), engine 93 (a lane's clock
       gate held open)
     - Each adds macro accesses whose read data no stage takes, since read
       data is used only in the cycle after a read. They change the
       macros' activity and so power, not any port. The bench may not look
       inside the design, so no test can count the accesses, and the
       check's own analysis for such reads did not finish. Argument.
   * - Top 10, ``bist_cdc.bist_ended`` set one core cycle late
     - The interface specification lets each STATUS bit lag the core by up
       to 4 ``hclk`` cycles on its own, so BIST_DONE rising a core cycle
       after BIST_BUSY falls is allowed.
   * - Engine 7, reset value of ``path_table.descend_steps`` bit 41
       (releases 1.0 to 1.3)
     - It mattered for any program that kept step 41 through ``rst_n``:
       the program memory keeps its words over ``rst_n`` and a reload may
       rewrite only some steps, but the reset cleared the step kinds, so a
       kept step read as END. The survivor pointed at that fault, which
       the bench's ``reset_core`` run shows on release 1.3. Since release
       1.4 the kinds have no ``rst_n`` reset and BIST alone clears them,
       so the mutation is no longer drawn, and the mutant that holds the
       BIST clear on is caught.
   * - Top 92 (``walk_narrow`` never set), top 96 (a one-read verify also
       enters the verify state), engine 104 (``table_more`` held at 1)
     - Each adds reads to a search and returns the same rows: a narrow
       range is read from its middle, a walk issues up to two verify reads
       that nothing uses, or a key missing from a full table of four
       entries costs one more group read. The specification bounds a level
       at 8 cycles only inside the engine, and the workload's throughput is
       set by the input, so no port shows the extra cycles.

Scores
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Check time (mutants, bench)
   * - ``top_before``, bench at HEAD
     - 26 of 30
     - 16 of 20
     - 880 s, 90 s
   * - ``top_after``, search case
     - 26 of 30
     - 17 of 20
     - 868 s, 96 s
   * - ``engine_before_head``, bench at HEAD
     - 27 of 30, 1 more proved by the check
     - 16 of 20
     - 354 s, 125 s
   * - ``engine_after``, search case
     - 28 of 30, 1 more proved by the check
     - 17 of 20
     - 327 s, 98 s

Every run was ``signoff run ... --only bench,coverage,mutants -j 6``, with
its report under ``build/mut/RUN``. The bench and coverage checks passed in
every run. ``engine_before_head`` was run on an export of HEAD, because the
run named ``engine_before`` started after the search case was in the work
tree, and it gave the same scores as ``engine_after``. Check times depend
on the machine's load (the proofs ran beside ``engine_before_head``). The
twelve top runs together took 10.4 s before and 10.0 s after, and the
``directed`` run 1.28 s and 1.30 s, for about 0.6 us more simulated time.

The draw is not quite the same in every run. In ``top_after`` the
all-modules mutant 9 is another bit of ``key_pattern``'s candidate bounds,
which the search case catches, where ``top_before`` drew the lane enable
as mutant 9. The top's all-modules score is therefore 26 of 30 in both
runs, but with a different set.

Release 1.2
-----------

The release 1.2 record runs drew the same mutations and kept the same
survivors, with two of the top's renumbered by the changed RTL: the
``bist_cdc.bist_ended`` mutant is now top 14 (was 10) and the window lane
enable is top 10 (was 11). Scores: top 26 of 30 and 17 of 20, engine 28
of 30 (1 more proved by the check) and 17 of 20. No survivor lies in the
changed cast stage.

Release 1.3
-----------

The release 1.3 record runs drew the same mutations and kept the same
survivors, with the top's window lane enable renumbered to top 9 (was 10)
by the revision cells' RTL. Scores: top 26 of 30 and 17 of 20, engine
28 of 30 (1 more proved by the check) and 17 of 20. The spare cells add no
RTL and so no mutant.

Release 1.4
-----------

Release 1.4's RTL changes the draw at both levels. The engine's record
run drew the BIST clear of the path table's step kinds as mutant 5 (held
on), which the ``reset_tap`` run catches, and the old survivor 7 (the
kinds' reset value) is no longer drawn, since the kinds have no ``rst_n``
reset. The engine's survivors are 11 (program memory read enable held at
1) and, in control logic, 93, 97 and 104, as above. Mutant 18 (a term of
``bad_point`` in ``extract_cast`` held at 0) was proved equivalent by the
sign-off command itself. Scores: engine 29 of 30 (1 proved equivalent) and
17 of 20. In the top's record run the survivors are 7
(``window_fill.bad_beat``), 11 (a window lane's enable), 15 (the
``run_edge`` condition inverted in the logic of ``bist_cdc.bist_ended``)
and 21 (program memory read enable), and in control logic 92, 96 and 98;
scores 26 of 30 and 17 of 20. A mutants run on release 1.3's commit
gave the same seven mutations as its survivors (numbered 7, 10, 14 and
21; 92, 96 and 98), so release 1.4 leaves no new survivor, and none lies
in the changed dispatch, stream or path table logic. The numbers of the
same mutation differ between runs (the first top record run of release
1.4 drew the ``bist_ended`` mutant as 10), so each run's report is the
reference for its numbers.

What was not checked
--------------------

The top's all-modules score stays at the bar, because its four survivors
there change nothing that the bench may see. A port-level figure for the
cycles of one path, or a bench allowed to count macro accesses, would be
needed to catch the timing and access survivors. The ``directed`` run also
passes in the four-state simulator (214 rows, 0 errors). The other runs
were not repeated there.
