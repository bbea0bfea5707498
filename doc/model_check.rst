Protocol model checks
=====================

Two Murphi models check the ordering rules of the write unit before its RTL is
written. ``messages.m`` covers the messages between the slices, the L2, the fill
unit and the drain controller. ``pipeline.m`` covers one slice's pipeline cycle by
cycle, from the match stage to the block output. Both are in ``model/`` and are run
with rumur by ``make model``. That target is not part of CI. Each verifier is
generated with four threads and compiled with ``cc -O2 -mcx16``. A run fails when it
reports an error, crashes, or has not printed "No error found" within 300 seconds.

Message model
-------------

The model holds two slices, the crossbar, the L2 with the fill unit, the drain
controller, software and the memory. Every quad and every cached line carries a
mapping epoch. Software remaps by advancing the memory's epoch. A fill read returns
the epoch that memory had when the read was issued, which is the worst case for a
read that is still in flight across a remap. A quad takes the older epoch of the two
lines that translated it, and a block takes the oldest epoch of its quads. Only two
epoch values are needed, because once nothing holds the old epoch every epoch is
renamed down.

Two slices are the smallest size at which requests collide. A tile-table line holds
the entries of four consecutive tiles, and those tiles go to different slices, so
two slices can miss on the same L2 line at once. The two model slices form one pair,
so they also share an east port. Their two fence_done signals must both be seen
before a fence can complete. A third slice would only repeat these cases. Each slice
holds one tile, so it has one translation line and one residency line. Its input
queue is one deep and the top holds one credit for it.

Every channel is a single slot, and a receiver raises an error on a message that its
state does not expect:

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Unexpected when
   * - ``miss_valid`` with its kind
     - slice, top
     - a second miss is raised while one is outstanding
   * - ``rsp_valid`` (okay or error)
     - top, slice
     - no quad is waiting, or the miss is still raised
   * - fill read and response, by ID
     - fill unit, memory
     - a second read on an ID, or a response with no miss waiting for it
   * - ``fence_req`` rise and fall
     - drain controller, slice
     - it rises while the slice is fencing, or falls before ``fence_done``
   * - ``fence_done`` rise and fall
     - slice, drain controller
     - it rises outside a fence, or falls outside a release

Software can remap, write START with or without HOLD (at any time, so a START can
be queued), and write RELEASE. One core reset can happen in any state. A core reset
empties every channel and every read, as the AXI4 reset rule requires. The lookup
SRAMs keep their contents over a reset, so after power-up and after a reset every
line is marked as garbage until its reset walk clears it.

The following properties are checked:

* After a fence completes, no slice line and no L2 line older than the fence's epoch
  remains, no quad is still waiting, and no block remains in a slice or in the
  egress.
* A waiting quad always has its miss or its response in flight, and every
  outstanding read belongs to the waiting quad of its slice.
* At most one read is outstanding on each ID.
* A lookup never uses a line that has not been cleared since reset.
* A slice walks its lookup lines only when its pipeline is empty.
* From every state, each waiting quad can be served, each fence can complete and a
  held unit can be released. These are rumur liveness properties, and the default
  deadlock check also runs.

Some things are left out of this model. The quad data and the merging order belong
to the pipeline model. There is one tile a slice, so a line is never replaced by
another tile's line. The model does not send a response on an ID that has no read
outstanding. The interface specification says such a response is ignored, and the
fabric's reset rule means it does not occur. Counters, the AXI4-Lite port and the
range check are not modelled.

Pipeline model
--------------

The model holds one slice, with every stage advancing in a single rule that fires
once a cycle. The environment picks the quad that leaves the lookup stage, and when
to raise or drop ``fence_req``. The lookup always hits, because a miss only delays
the quad in an in-order pipeline. The stages are the match (cycle 5), the merge or
allocate decision (cycle 6) and the combine SRAM write (cycle 7). Behind them are
the eviction, which reads one row a cycle from a bank that is not being written, and
the two block buffers, one for each bank. Blocks leave in close order.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - combine entries
     - 4, entry ``e`` in bank ``e % 2``
     - 48 to 64
   * - block addresses
     - 2 (symmetric)
     - any
   * - rows a block
     - 2, each one dword pair
     - 4, each two dword pairs
   * - quad shapes
     - whole pair on rows 0 and 1, dword 0 only and write-through on row 0
     - any byte enables
   * - bank reserve
     - close the oldest open entry when a bank has no free entry
     - when a bank has fewer than two free entries
   * - traffic
     - bursts of at most six quads, then a full drain
     - unbounded
   * - east port
     - always ready
     - back-pressure

With two entries in a bank, the design's reserve of two would close every block at
its first quad. We therefore scale the reserve to one. The traffic is bounded
because the unbounded model had not finished after 15 minutes and 47 million
states. Six quads are enough for
every hazard listed in the architecture plan, section Units and pipeline: three
quads fill a block and overdraw it, and five quads fill all four entries and ask for
one more. Back-pressure on the east port only keeps a block longer in its buffer,
and bank conflicts already delay the eviction, so the port is left always ready.

Data is checked with one-bit tokens on dword 1 of each address. This is the dword
that a quad writing only dword 0 destroys, because a half-row is written whole.
Every accepted write toggles the reference token, and the SRAM stores the token.
Tokens are kept relative to memory, so memory is always zero and the model needs no
memory bits. Once nothing in the slice holds an address, that address's reference
must be zero again. A lost write, a block that leaves twice and two blocks of one
address that leave out of order all break this. Reading a destroyed dword is a read
of an undefined value, which rumur reports as an error.

The following properties are checked:

* No block address is in more than one open entry.
* No SRAM write goes into a free or evicting entry.
* An eviction reads only an entry that it holds, so an entry is free only after its
  last row has been read.
* Written data reaches memory once, in order (the token check above).
* Every block in a buffer is still in the close queue, and only its head leaves.
* An allocation that waits finds a closed block in every bank.
* The slice is never stuck. With no quad offered, every unit moves towards empty, so
  a cycle in which nothing changes is a deadlock unless the slice is at rest. At
  rest the pipeline and buffers are empty and no entry is closed, and no entry is
  open while ``fence_req`` is high.

The liveness form of the stuck check was dropped from this model. Rumur's final
liveness pass proved only a few states a second on this state graph.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 1,785,258
     - 12,307,773
     - 62 s
     - no error
   * - ``pipeline.m``
     - 4,123,372
     - 38,724,832
     - 172 s
     - no error

The times are wall-clock times on four threads, on a shared machine. In the
pipeline model, an allocation waited for an eviction 90,792 times (the cover
count).

Each check was seen to fail. A copy of the model was run with one rule removed or
changed, and the copy stopped with the expected error. The changes and their
errors are:

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed or changed
     - Error reported
   * - messages
     - L2 installs fills during a fence
     - old mapping left in the L2
   * - messages
     - slice walks before its pipeline is empty
     - quad still waiting at completion
   * - messages
     - fills are dropped while a fence runs
     - deadlock
   * - messages
     - an error response installs a line
     - lookup in a line that was never cleared
   * - messages
     - the top takes a raised miss twice
     - second read on one ID
   * - messages
     - the queued fence starts before ``fence_done`` falls
     - fence channel overrun
   * - messages
     - ``fence_done`` also waits for an empty input queue
     - deadlock
   * - pipeline
     - a closed entry stays in the next quad's match
     - SRAM write into a free or evicting entry
   * - pipeline
     - the bypass also takes a closed entry
     - closing an entry that is not open
   * - pipeline
     - an entry is freed after its first row is read
     - eviction reads an entry that it does not hold
   * - pipeline
     - a dword-pair conflict merges
     - read of undefined value in the eviction
   * - pipeline
     - the fence does not close all entries
     - slice stuck
   * - pipeline
     - a complete buffer leaves ahead of the close order
     - blocks leave in close order
   * - pipeline
     - no bank reserve
     - none (see below)

Two of these changes are not caught. In the message model, removing "no fill
outstanding" from the completion condition is not caught, because every read
belongs to a waiting quad and a slice with a waiting quad never raises
``fence_done``. The RTL keeps the condition. In the pipeline model, removing the bank
reserve is not caught, because at two block addresses each address has at most one
open entry. An allocation that waits then always finds a closed block in every full
bank. The failure in design review finding R12 needs a third address. It is still
covered by the latency run with the buffer full of partial blocks, not by this
model.

Findings
--------

L2 install during a fence. This is a flaw in the plan as written. Here is the trace:

#. Slice 1 misses its residency line, gets it, and then misses its translation. The
   L2 misses too and sends a fill read with ID 5.
#. Software remaps the tile table in memory, then writes START.
#. The L2 fence walk passes the line's set. Slice 0 is empty, walks its lines and
   raises ``fence_done``.
#. The read with ID 5 returns data from before the remap. The L2 installs it, and
   slice 1 uses it (a quad past the queue finishes under the cached mapping). Slice
   1 then drains and walks its lines.
#. The fence completes with the old tile-table line valid in the L2. After
   completion, a quad to any of that line's four tiles is translated under the old
   mapping.

The fix in the model is that the L2 installs nothing while a fence runs, from
``fence_req`` rising to its fall at completion. A translation fill in that time goes
to the waiting slice only. The slice still installs it, and the slice's walk clears
it later, because that walk starts only when the slice's pipeline is empty. This
costs at most one extra L2 miss after each fence and does not lengthen the drain.

Allocation waits. The architecture plan says that the bank reserve means an
allocation never waits for an eviction. That holds for the case in R12, where a
single quad finds every entry open. It does not hold for a burst of new blocks. The
eviction reads one row a cycle, so it frees an entry for every four rows read. A
burst of write-through quads, or of quads that each open a new block, uses the free
entries faster than that, and the quad in cycle 6 then waits. The model reaches this
state, as the cover count under Results shows. The specification should say that
the quad waits in cycle 6, that the slice's input stalls behind it, and that this is
contention, not a breach of the 11-cycle bound.

Mixed mappings across a fence. A quad that waits for a residency fill when a fence
starts can get a residency line fetched after the remap and a tile-table entry still
held in the L2 from before it. That quad is written to its old physical tile. The
interface specification allows this, because the quad finishes under the cached
mapping. Software must not reuse a physical tile that the remap released until the
fence has completed.

Decisions the specification must state
--------------------------------------

Remap fence and misses:

* While ``fence_req`` is high, the L2 installs nothing. A translation fill goes only
  to the slice that waits for it.
* The L2 walk starts with the fence. A slice's walk starts once its pipeline is
  empty, after any fill that its waiting quad needs.
* When two slices miss on the same table line, each sends its own read (IDs ``4+s``).
  The L2 does not merge them, and each response answers only its own slice.
* A START written while INIT_BUSY is set is queued and runs when the reset walks end.
  A START written while one is already queued merges with it, and its HOLD is ORed
  in.
* A queued fence starts only after every slice's ``fence_done`` has fallen. The west
  ports stay closed while a fence is queued. Quads already in the input queues can
  enter the slices between the two fences, and the second fence drains them.
* HOLD takes effect when its fence completes. A queued fence still runs while the
  unit is held, and RELEASE opens the west ports after it.

Slice pipeline:

* Removal from the match. In cycle 6 a quad uses its cycle-5 match only if that entry
  is still open. If the quad ahead allocated, in its own cycle 6, an entry for the
  same address that is still open, the quad merges into that entry, and this bypass
  comes before the cycle-5 match. Otherwise the quad allocates. A write-through
  entry is closed when it is allocated, so it is never a bypass target.
* Order within cycle 6: the quad's own merge, flush or allocation comes first. Next,
  an entry that became full closes. Then each bank below its reserve closes its
  oldest open entry, which can be the entry just merged into or just allocated.
  Last, the fence close-all runs once stages 5 to 7 are empty.
* The last SRAM write of an entry is the write of the quad whose cycle 6 closed it,
  or of the quad that merged into it in the cycle of a reserve or fence close. The
  eviction may start in the cycle after that write. With single-port banks this
  follows from reading only a bank that is not being written, once removal from the
  match is in place.
* Eviction. When both banks can read a row in a cycle, the bank whose block closed
  first reads. A block buffer starts its next block in the cycle after its previous
  block has been sent.
* Allocation. A new block goes to the bank opposite to the last allocation if that
  bank has a free entry, otherwise to the same bank. If neither bank has a free
  entry, the quad waits in cycle 6.

Testbench cases
---------------

Each counterexample seen while the models were developed became a directed section
of a testbench run, which prints the section's name when it starts. All of them
pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stimulus
     - Must show
   * - ``fence_l2_fill_after_walk``
     - ``test=fence``
     - Hold a tile-table fill for one slice beyond the L2 walk, remap that table line,
       start a fence, then release the fill. After completion, write through
       another slice to a tile in the same table line.
     - The second write uses the new entry (or is dropped if the tile is now unmapped).
   * - ``fence_waiting_miss``
     - ``test=fence``
     - Start a fence while a quad waits for a residency fill, and delay the response.
     - The fill is installed and used, the quad's block leaves before completion,
       and the fence completes.
   * - ``fill_error_during_fence``
     - ``test=miss``
     - Answer a residency fill and a tile-table fill with SLVERR, once in normal
       traffic and once during a fence.
     - Nothing is installed, and each quad is dropped and counted in
       FILL_ERROR_DROPS. The fence completes.
   * - ``fence_queued_start``
     - ``test=fence``
     - Write START twice, the second while the first runs, with HOLD on the first.
     - Both fences run one after the other. FENCE_COUNT rises by two, and the west
       ports stay closed until RELEASE.
   * - ``reset_first_access``
     - ``test=core_reset``
     - Apply a core reset with lookup SRAMs holding valid-looking bits, then offer a
       quad in the first cycle after reset.
     - The quad waits for ready and then misses (no stale hit).
   * - ``overdraw_after_write_through``
     - ``test=merge``
     - Open a block with a whole quad, then send a write-through quad and, in the
       next cycle, a whole quad on the same row and block.
     - Three blocks leave in order: the open block, the write-through block, then a
       new block holding the last quad.
   * - ``overdraw_after_full``
     - ``test=merge``
     - Fill a block with four whole quads and overdraw row 0 in the next cycle, once
       with free entries and once with the buffer full.
     - Two blocks leave, the full one first. The overdraw is in the second.
   * - ``dword_pair_conflict``
     - ``test=merge``
     - Write dword 1 of a row with a whole quad, then dword 0 alone.
     - The first block leaves with dword 1, and a second block carries dword 0.
   * - ``fence_close_all``
     - ``test=drain``
     - Start a fence with open partial blocks in both banks.
     - Every open block leaves and the fence completes.
   * - ``two_bank_close_order``
     - ``test=merge``
     - Close a block in each bank in quick succession while the first bank is
       written, so the later block's buffer fills first.
     - Blocks leave in close order.
   * - ``burst_new_blocks``
     - ``test=merge``
     - Send back-to-back write-through quads to one slice.
     - Quads wait (in the input queue, by the issue rule) and the input stalls. No quad is lost, and blocks
       leave in order.
