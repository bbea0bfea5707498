Mutant survivors of runs 19 and 20
==================================

The full pass left four mutants alive, three at the slice's draw and one at the
top's, and commit 72b4506 later left a fifth in the top's control draw. We worked each
one out from the RTL and the interface specification and then either wrote a
testbench section that shows its effect at the east or fill ports, or proved that no
legal input can show it. The RTL is unchanged.

Survivors and what happened to them
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Outcome
   * - slice, 1
     - rtl/rop_evict.sv line 199, ``order_tail[3]`` stuck at 0 in
       ``order_head_next == order_tail``
     - killed by ``test=backpressure`` (section ``flush_pair_backlog``), both seeds
   * - slice, 6
     - rtl/rop_lookup.sv line 138, ``lru_write`` stuck at 1
     - killed by ``test=miss`` (section ``translation_lru``)
   * - slice, 102 (control)
     - rtl/rop_combine_age.sv line 87, ``append_valid`` stuck at 1 in the slot write
     - equivalent, proved with ``tests/mutants/run.sh age``
   * - top, 3
     - rtl/rop_evict_bank.sv line 167, ``land_row[0]`` stuck at 1 in the row 1 gate of
       ``u_slice1`` bank 1
     - equivalent, proved with ``tests/mutants/run.sh evict``
   * - top, 107 (control), from commit 72b4506
     - rtl/rop_combine.sv line 351, ``stage6_valid`` stuck at 1 in the mask gate's
       enable ``stage6_valid && !stage6_through && target[e]``
     - equivalent, proved with ``tests/mutants/run.sh combine_mask``
   * - top, 99 (control), from commit 3f95462
     - rtl/rop_slice_fence.sv line 68, bit 1 of the next state stuck at 1 after the
       branch that raises ``fence_done``, so a fence whose work ends with
       ``fence_req`` low stays in FENCE_WORK and keeps ``fence_close`` asserted
     - not shown by the top's testbench; killed by the slice bench's
       ``fence_abort`` and ``fence_after_abort``
   * - top, 103 (control), from commit 3f95462
     - rtl/rop_slice_fence.sv line 65, ``walk_active`` stuck at 1 in the clear of
       ``fence_fell``
     - not shown by the top's testbench; killed by the slice bench's
       ``fence_rerise``, ``fence_abort`` and ``fence_after_abort``

Close order bypass (slice 1)
----------------------------

The eviction keeps the bank of the head block in a register (``source``) and loads
it from ``source_advance`` when the head block's last beat is copied. Line 199 is the
bypass for a block that closes in that same cycle. The combine buffer never raises
``close_valid[1]`` alone, so the branch only matters when it matches by mistake. With
bit 3 of ``order_tail`` held at 0 it matches when exactly nine blocks are in the close
order, the tail index has bit 3 set and two entries close in the copy cycle. The
second close then names the bank for one cycle instead of the next block in order.
That is seen only if the wrong bank has a complete block in its buffer at that
moment, and for that the block just sent and the next one must sit in the same bank.

The old sections did not line this up. Blocks were closed one at a time or in pairs
that alternate between the banks. The new section opens one or two blocks with whole
quads and then flushes them with quads that are not whole, so each flush closes two
entries in one cycle and two blocks of one bank end up side by side. A full block
closes alone now and then to change the parity of the order. Each round stops both
east ports, builds a backlog and keeps flushing while it drains, for 36 rounds with
three different spacings. With the mutant in place the scoreboard sees a block whose
two beats come from different blocks:

::

   BENCH FAIL cycle 17464, section flush_pair_backlog: wr0 second beat address
   1b960730 differs from the first, 1b960731

Translation LRU (slice 6)
-------------------------

The LRU bit of a set is written on a walk, on an install and when a translated quad
leaves cycle 5. With the write enable stuck at 1, the bit of the last quad's set is
rewritten every cycle from the cycle-5 registers. The only case where that differs is
a quad that the residency cache drops at once while its translation misses. It
leaves cycle 5 with no way, so the mutant points the victim at way 1. The new part of
``translation_lru`` fills a set with tiles 1 and 2 (way 1 used last), brings in the
residency line of a neighbouring tile, drops a non-resident tile 5 of the same set and
then installs tile 3. Tile 1 must be replaced and tile 2 kept. With the mutant, tile 2
is replaced and its next access reads the table line again, in all four slices:

::

   BENCH FAIL cycle 4723, section translation_lru: translation replacement, slice 0:
   tile 2, kept over the drop caused 1 table fills, expected 0

Age order slot write (slice 102)
--------------------------------

A slot is written on every cycle in which the bank's age order changes. The mutant
writes ``append_index`` into the slot at ``count_after`` even when nothing is appended.
That slot is past the new count, so it is dead, and the live slots and the count are
the same as in the design. A dead slot only moves down together with the count, and
an append overwrites it before it becomes live. The search for a removed entry takes
the first match, which is a live slot. The head index is read by the combine buffer
only while the order is not empty (``age_valid``), so the difference never reaches
the slice's ports.

``tests/mutants/run.sh age`` checks this with SymbiYosys. It builds the age order
twice, once with the survivor's change, from one reset and one input stream, and
proves by induction that counts, live slots and the valid head agree. The proof
assumes what the combine buffer guarantees, that a removal only takes an entry that
is in the order (a room close takes the head of a non-empty order, a matched close an
open entry, and never both the same entry). Without that assumption a removal from an
empty order makes every dead slot live, and the proof fails, as it should.

Block buffer row 1 (top 3)
--------------------------

The mutant opens the row 1 gate of a bank's block buffer when row 0 lands, so row 1
holds row 0's data until row 1 lands one or more cycles later. Row 1 is read only
when beat 0 of that bank is copied. A block's rows are read in order, and a new block
starts only when the previous block's beat 0 has been copied, so the stale window
opens after that copy. The next copy from the bank is the previous block's beat 1,
and beat 0 of the new block waits for its row 3. In that window beat 0 of the bank is
never copied, so no port can see the stale row. A core reset in the window changes
nothing, because the first copy after it again waits for a whole block.

``tests/mutants/run.sh evict`` proves this as a property of the unchanged eviction:
no beat 0 copy from a bank between a row 0 landing and the next row 1 landing. The
proof is by induction, with invariants for the close order (the head register
follows the order array and the count matches the pointers) and for the bank readers
(rows land in order, and while a bank reads its next block the last beat of the
block before is the one being copied). Everything at the eviction's inputs is free
except two rules of the combine buffer, which are argued from rtl/rop_combine.sv and
the sizing note in rtl/rop_evict.sv: the second close of a cycle comes with a first,
and the close order never holds more than 50 blocks (48 closed entries and one freed
block waiting in each bank buffer).

Mask gate enable (top 107)
--------------------------

Commit 72b4506 gave each combine entry's mask gate the enable
``load_here || (stage6_valid && !stage6_through && target[e])``, with the conflict
test selecting the new mask. The top's control draw at that commit (sign-off's
mutants check, run on that commit's working copy with 4 threads) has one survivor,
``stage6_valid`` stuck at 1 in that enable, and still passes its threshold (19 of
20). With the mutant the gate also opens in cycles without a valid quad in cycle 6.

No port can show this. The cycle-6 registers load only on a valid quad, so in a
cycle without one they hold the last valid quad (call it Q). Entries are allocated
only by a valid quad in cycle 6, so no entry has been allocated since Q either. The
target vector of such a cycle can then name two kinds of open entry:

- An entry in Q's registered match that is still open. In Q's own cycle 6 it was
  Q's target, because the only thing that takes a matched open entry out of the
  target vector is a room or fence close, and that closes it. Had Q been written
  through, conflicted or filled the entry, the entry would be closed as well. So Q
  merged into it, and its mask holds Q's dwords.
- In the cycle after Q only, the entry that Q allocated, through the bypass, when Q
  had the same block as the quad ahead of it and stage 7 still holds Q. Its mask is
  Q's mask.

In both cases the mutant's extra load writes ``mask | stage6_mask``, which is the
mask the entry already holds. The conflict test is 0 there, since a merge adds none
of Q's conflict dwords, and on a conflict the mask would be kept anyway. A core
reset clears ``entry_open``, so the target vector stays empty until the next
allocation, and that needs a valid quad, which reloads the cycle-6 registers. In the
reset cycle itself the extra load writes the value above. A fence or room close only
takes entries out of the target vector, and scan shift opens every gate in both
designs. The sign-off draw changes the enable of one entry's gate, and the proof
below changes all 48, which covers any one of them.

``tests/mutants/run.sh combine_mask`` proves this with SymbiYosys on a copy of
rop_combine at its full size of 48 entries with the survivor's change
(tests/mutants/combine_mask_valid.sed), together with the unchanged free-entry and
age modules. The copy brings the mask gate's enable and the mask's next value out to
ports, which splits the mask's always_ff block into its next-value logic and the
register and changes nothing else. From the first clock edge after power-up on, the
harness asserts for every entry that the changed gate opens in every cycle in which
the design's gate opens, and that in any other cycle in which it opens the mask's
next value equals the mask. The two designs therefore load the same masks, and every
output is the same. The induction needs these invariants, which are proved with it:

- an open entry is busy, and the free entry held ready in each bank is not,
- while a quad is in cycle 6, its registered match names only busy entries,
- without a quad in cycle 6, every open entry in the registered match, and the
  entry that stage 7 holds when it was allocated open, holds the dwords of the quad
  in the cycle-6 registers, and that quad is not written through.

The first edge from power-up is left out of the equivalence assertion, because the
masks hold no defined value before it in either design. Every entry is free after
that edge, and the harness also asserts that an allocation opens the gate of an
entry that is not a target, so the entry's new mask comes from the quad alone.

Quad fields, fence closes and ``meta_index`` are free. Two rules of the combine
buffer's environment are assumed:

.. list-table::
   :header-rows: 1

   * - Rule
     - Why it holds
     - Where it is checked
   * - A quad that allocates in cycle 6 finds a free entry held ready in one of the
       banks.
     - The slice issues a quad to the lookup only while ``free_total`` exceeds the
       number of quads in cycles 4 to 6 (``room_ok`` in rtl/rop_slice.sv).
     - Asserted in the checks of rtl/rop_combine.sv,
       ``!allocate || candidate_valid[alloc_bank]``.
   * - A release names an entry that is busy and not open, that is, closed and not
       released since.
     - A bank reader in rtl/rop_evict_bank.sv releases the index that it took from
       its close queue once the last row has been read, and only the combine
       buffer's close outputs fill that queue, one cycle after the entry leaves
       ``entry_open``.
     - In simulation, by the release check that tests/entry_release/run.sh binds into
       each slice's combine buffer in a build of the top's testbench, over its twelve
       runs (``make entry-release``). tests/cases/evict_release_open_entry.sed makes
       it fail in every run, first in the workload run:

       ::

          BENCH FAIL cycle 819, section setup: rop_write_tb.dut.u_slice0.u_combine.
            u_release_check: bank 1 releases entry 1, which is open

The release check looks at every rising clock edge after the slice's reset has
acted. For each bank whose ``free_valid`` is asserted, the entry that ``free_index``
names must be busy and not open, and a miss goes to the bench's error count as a
``BENCH FAIL`` line. A run passes only with ``BENCH PASS`` and at least one release
checked. On the unchanged RTL all twelve runs pass with 28,258 releases checked over
the four slices, from 211 in ``test=core_reset`` to 7,354 in ``test=backpressure``.
The build and the runs took 38 s of wall time on four threads, and 76 s on one.

The check is not part of the testbench's own files, because sign-off's design check
fails a bench that reaches inside the design (``bench/inside``). A first version in
tb/rop_write_tb.sv failed it:

::

   fail bench/inside: 4 places where the bench reaches inside the design:
     tb/rop_write_tb.sv:354 dut.u_slice0, ...

The script therefore builds its own copy of the bench, from the files and runs that
designs/rop_write.json lists, with the check bound into rop_combine and the proofs'
model of the clock gate cell. The bad input makes each bank reader release the index at the head of its close queue instead of
the entry that it has just read. With the queue empty, that slot holds an entry
released earlier, which by then is free or open again. In ``test=drain`` and
``test=ctrl_reset`` the scoreboard reports a dword that no quad wrote a few cycles
before the release check fires, and in the other ten runs the release check reports
first.

We also ran the harness at 16 entries without each rule in turn. Without the
release rule a bounded run from reset breaks the invariant that open entries are busy
at step 7, and without the allocation rule the induction fails at the allocation
assertion, because an allocation with no entry held ready loads no mask.

The steps are half cycles, as in the other proofs. The induction closes at depth 3.
An earlier harness compared each mask with a copy taken at the previous clock edge
instead of with its next value, and its induction at depth 6 was still undecided
after 30 minutes and was stopped, so the next value is brought out. The bounded run
from reset (depth 10) repeats part of the base case, and it is there to give a trace
from reset when a change breaks the property.

tests/cases/combine_mask_closed_entry.sed is such a change. It also opens an entry's
mask gate when the quad in cycle 6 matched the entry in cycle 5 but the entry is no
longer open. The bounded run fails at step 7 with this trace: a quad allocates entry
0 with mask 0x0060, the next quad to that block is written through, takes entry 0 by
the bypass and closes it, and the quad after that, which matched entry 0 while it was
still open, opens entry 0's gate in its cycle 6 and would replace the closed block's
mask with its own. The induction fails at the same assertion:

::

   [combine_mask_bmc] summary:   failed assertion combine_mask_harness._witness_.check_7178
     at combine_mask_harness.sv:147.11-147.62 step 7
   MUTANT PROOF FAIL: combine_mask

Proof runs
----------

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Result
   * - ``age``, survivor's change
     - smtbmc yices, k-induction depth 6
     - PASS, three covers reached
   * - ``age``, tests/cases/age_append_count.sed
     - smtbmc yices
     - FAIL at step 3, as it should (the count takes an append in every cycle)
   * - ``evict``, unchanged RTL
     - smtbmc yices, k-induction depth 8
     - PASS, five covers reached (among them a beat 1 copy inside the stale window)
   * - ``evict``, tests/cases/evict_copy_incomplete.sed
     - smtbmc yices
     - FAIL at step 3, as it should (beat 0 no longer waits for a whole block)
   * - ``evict``, with the slice's survivor 1 applied
     - smtbmc yices
     - not proved, the invariant ``source == order[order_head]`` fails in induction
   * - ``combine_mask``, survivor's change
     - smtbmc yices, k-induction depth 3, bounded run depth 10
     - PASS, five covers reached at steps 7 to 9 (among them an extra load through
       the bypass, one in a cycle with a fence close and one in a reset cycle)
   * - ``combine_mask``, tests/cases/combine_mask_closed_entry.sed
     - smtbmc yices
     - FAIL at step 7 of the bounded run and in induction, as it should (the gate
       also opens for a matched entry that is no longer open)

The ``age`` and ``evict`` proofs each take under two minutes. The ``combine_mask``
proof took 7 minutes 23 seconds of wall time and 15 minutes of CPU time, with its
three tasks side by side on at most four threads (induction 6 minutes 42 seconds,
covers 7 minutes 22 seconds, bounded run 68 seconds). On the bad input it stopped
with its failure after 6 minutes 23 seconds. The steps are half cycles, because the
clock gates are kept as latches.

Results
-------

Both levels were run with ``signoff run --only lock,design,bench,mutants -j 3`` on
the new testbench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before (runs 19 and 20)
     - Caught after
   * - slice, all
     - 28 of 30
     - 30 of 30
   * - slice, control
     - 19 of 20
     - 19 of 20 (102 survives, proved equivalent)
   * - top, all
     - 29 of 30
     - 29 of 30 (3 survives, proved equivalent)
   * - top, control
     - 20 of 20
     - 20 of 20
   * - top, control, at 72b4506
     - 19 of 20 (107 open)
     - 19 of 20 (107 survives, proved equivalent)

The last row was not run again. The proof for 107 changes neither the RTL nor the
testbench, so the count at 72b4506 stands as that commit's mutants check gave it.

The sign-off notes are now:

::

   rop_slice: survivor 102 (control): rtl/rop_combine_age.sv:87:
     u_combine.g_bank[0].u_age.append_valid stuck at 1 in 'append_valid && append_here[i]'
   rop_write: survivor 3 (all): rtl/rop_evict_bank.sv:167:
     u_slice1.u_evict.g_bank[1].u_bank.land_row[0] stuck at 1 in 'land_row == 2'(r)'

The added sections cost little simulation time. The runs that changed, as the
top's bench check timed them:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated after
     - Wall before
     - Wall after
   * - ``test=backpressure``
     - 13 us
     - 24 us
     - 0.85 s
     - 1.03 s
   * - ``test=backpressure +seed=2``
     - 13 us
     - 25 us
     - 0.45 s
     - 1.02 s
   * - ``test=miss``
     - 5 us
     - 5 us
     - 0.22 s
     - 0.37 s

The longest run stays well inside the 40,000-cycle watchdog, and the twelve runs
together (``rtl_simulation_s``) went from 5.2 s to 6.1 s. The wall time of the checks
is mostly the Verilator build of the bench (about 12 minutes at -O1 on one thread).
With three threads the bench and mutant checks took 1,351 s and 1,472 s at the slice
and 1,425 s and 1,834 s at the top, against 1,960 s and 2,968 s, and 1,610 s and
2,324 s, in runs 19 and 20.

Not checked
-----------

The lock check had nothing to compare against in this working copy and reported
N/A. Coverage, gate-level simulation and the flow were not run. The proofs rest on
rules of the combine buffer and its environment that are argued from the RTL and not
proved, and each treats the ports of one module (the age order, the eviction or the
combine buffer) rather than the whole slice. The release rule of the
``combine_mask`` proof is checked only in simulation, over the twelve runs of the
top's testbench and their sections, which is not a proof. Its allocation rule is an
assertion of rtl/rop_combine.sv that the proof assumes. The first clock edge from
power-up is covered there by the allocation assertion and the argument above, not by
the equivalence assertion. The release check runs in CI but not in ``signoff run``,
and its build differs from sign-off's in the clock gate model and the compiler
settings. For 107 the testbench was not run with the mutant applied,
and sign-off's mutants check was not run again, so sign-off still lists it as a
survivor. One attempt to drop the close order rule, by modelling the combine buffer only
as closing entries that are not closed and unfreed and proving the order's size from
the bank queues, was stopped undecided after 25 minutes, so that rule stays an
assumption. The sign-off's own equivalence analysis still counts both mutants as
survivors, because it did not decide them within its time.

Survivors 99 and 103 (fence after an early fall)
------------------------------------------------

The draw of the top's control mutants in the CI trial of commit 32fb097 took two
mutants in the slice fence's new flag, which tracks a fall of ``fence_req`` during
the fence's work. Sign-off's mutants check runs the top's testbench, and the top
never lowers ``fence_req`` before every ``fence_done`` has risen, so no input of the
top reaches either change. The slice's own boundary allows that fall (the plan,
Slice boundary, Fence), and the slice bench (``tests/slice_bench/run.sh``) drives it.
tests/cases/fence_stays_closing.sed and tests/cases/fence_fell_kept.sed make the two
mutants by hand, and on each the slice bench failed:

.. code-block:: text

   fence_stays_closing.sed (99):
   FAIL fence_abort: fall at 100, blocks not held, merge after the abort: four quads on one block left as 3 blocks, expected one
   FAIL fence_abort: ... fence after the abort: fence_done rose 1 cycles after the rise, expected at least 256 for its walk
   fence_fell_kept.sed (103):
   FAIL fence_after_abort: fall at 100, blocks not held, fence after the abort: fence_done not raised within 1000 cycles of the rise

Sign-off's mutants check still counts both as survivors (18 of 20 control mutants
at 32fb097, against a floor of 70%), because it does not run the slice bench. Whether
the hand-made changes are exactly the tool's mutants was judged from the tool's
description of each, not from its netlist.


Survivors 8 and 104 of the slice's draw (run 71)
------------------------------------------------

Run 71's sign-off drew two survivors in the slice, both through the top's
testbench. tests/cases/slice_survivor_8.sed makes survivor 8 by hand (the fence's
``fence_fell`` is never updated in ``FENCE_WORK``, so it keeps its reset value),
and the slice bench fails on it:

.. code-block:: text

   SLICE TEST fence_rerise FAIL: 15 errors, first: fall at 300, ready 1 after the rise:
   fence_done rose 10 cycles after the second rise of fence_req (quad written 10 cycles
   before it), expected at least 256 for the rise's own walk

Survivor 104 loads ``append_index`` into the last age slot of bank 0 when the slot
is the first past the live entries and nothing is appended.
tests/cases/slice_survivor_104.sed makes it in both banks, since the age queue has
no bank parameter, and the slice bench passes on it. We take it as equivalent at the
ports. Only a slot past ``count`` is written, a stale slot becomes live only through
an append that overwrites it, and ``head_index`` differs only while ``head_valid``
is low, when the combine buffer does not read it. A two-copy miter of
``rop_combine_age`` (24 slots) passed k-induction under the queue's contract (no
append without ``append_ready``, no removal past ``count``, no append when full).
That proof ran outside the repository and is not in tests/mutants, and the contract
is assumed there, not proved. Whether the slice bench ever reaches the mutated write
was not checked. Sign-off's mutants check still counts both as survivors.
