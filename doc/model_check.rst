Protocol model checks
=====================

Two Murphi models check the ordering rules of the write unit. ``messages.m`` covers
the messages between the slices, the L2, the fill unit and the drain controller.
``pipeline.m`` covers one slice's pipeline cycle by cycle, from the match stage to
the block output. Both are in ``model/`` and are run with rumur by ``make model``.
That target is not part of CI. Each verifier is generated with ``THREADS`` threads
(4 by default) and compiled with ``cc -O2 -mcx16``. A run fails when it reports an
error, crashes, or has not printed "No error found" within 300 seconds.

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

Each slice has one lookup register (cycle 4), which is empty or holds a quad in one
of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - fresh
     - issued from the queue and not yet compared
   * - waiting
     - missed with ``fence_req`` low, and its miss or response is in flight
   * - parked
     - waited when ``fence_req`` rose, or missed while it was high

A waiting quad is parked when ``fence_req`` reaches its slice. A fresh quad that
hits during the fence finishes under the cached lines, and one that misses is parked
without raising a miss. A response that reaches a parked quad, or any response while
``fence_req`` is high, installs nothing and drops nothing. The parked quad is looked
up again once ``fence_req`` has fallen, its miss has been answered and the response
has reached the slice. The queue head is issued only into an empty lookup register,
so slice order across the fence holds by construction in this model.

A fence with HOLD first closes the west ports and waits, with ``fence_req`` low,
until the queues and lookup registers are empty. Only then does it raise
``fence_req`` and start the L2 walk, and the fence's epoch is the memory's epoch at
that point. Software may write a descriptor while the unit is held, while a fence
with HOLD runs, or during the reset walk. A write during a fence with HOLD waits for
its completion, and software issues no other access meanwhile.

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
     - no quad is waiting or parked, or the miss is still raised
   * - fill read and response, by ID
     - fill unit, memory
     - a second read on an ID, or a response with no miss waiting for it
   * - ``fence_req`` rise and fall
     - drain controller, slice
     - it rises while the slice is fencing, or falls before ``fence_done``
   * - ``fence_done`` rise and fall
     - slice, drain controller
     - it rises outside a fence, or falls outside a release

Software can remap at any time, write START with or without HOLD (so a START can be
queued), write RELEASE and write a descriptor. With ``CORE_RESETS`` set to 1, one
core reset can happen in any state. ``make model`` runs with 0, because the reset
doubles the states and the run would exceed its limit (see Results). A core reset
empties every channel and every read, as the AXI4 reset rule requires, and loses a
waiting descriptor write. The lookup SRAMs keep their contents over a reset, so
after power-up and after a reset every line is marked as garbage until its reset
walk clears it. A START during the reset walk begins its fence at
once, and the slices and the L2 take their part after their reset walks.

The following properties are checked:

* After a fence completes, no slice line and no L2 line older than the fence's epoch
  remains, no quad is fresh or waiting, and no block remains in a slice or in the
  egress.
* Every lookup after a fence uses lines at least as new as that fence's epoch. This
  covers the parked quad, which is served under the new epoch, and every quad queued
  during the fence.
* A slice installs nothing from its walk until ``fence_req`` falls, so the response
  to a parked quad installs nothing.
* A waiting quad always has its miss or its response in flight, and every miss and
  response belongs to the waiting or parked quad of its slice.
* At most one read is outstanding on each ID.
* A lookup never uses a line that has not been cleared since reset.
* A slice walks its lookup lines only when its lookup register is empty or parked.
* While the unit is held it holds no quad, block, line, miss or read, and no quad is
  translated. This is the time in which software remaps under HOLD.
* A descriptor takes effect only when no quad is in a queue or a lookup register,
  and a descriptor write waits only while a fence with HOLD runs.
* From every state the unit can come to rest, with every fence complete, the hold
  released and every lookup register empty. This is one rumur liveness property,
  and the default deadlock check also runs.

Some things are left out of this model. The quad data and the merging order belong
to the pipeline model. There is one tile a slice, so a line is never replaced by
another tile's line. The west register is left out, because a quad that waits there
while the crossbar is stopped behaves like one in the input queue. Each slice's
quads are not tagged with their order, so the order check is only the structural
one above. The model does not send a response on an ID that has no read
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

When ``fence_req`` rises, the environment can leave one quad in cycle 4 that hits
and enters cycle 5 while ``fence_req`` is high. A quad in cycle 4 that misses is
parked and only leaves after the fence, like any later quad, so it needs no state
here. The fence close-all runs once for each rise of ``fence_req``, when cycles 5 to
7 are empty and cycle 4 holds no quad that still goes on.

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
     - bursts of at most five quads, then a full drain
     - unbounded
   * - east port
     - always ready
     - back-pressure

With two entries in a bank, the design's reserve of two would close every block at
its first quad. We therefore scale the reserve to one. The traffic is bounded
because the unbounded model had not finished after 15 minutes and 47 million
states. Five quads are enough for every hazard listed in the architecture plan,
section Units and pipeline: three quads fill a block and overdraw it, and five
quads fill all four entries and ask for one more. The earlier model allowed six
quads. On two threads it had reached only 2.4 million of its 4.1 million states
after 204 s, so it would break the 300-second limit, and we cut the burst to five.
Back-pressure on the east port only keeps a block longer in its buffer, and bank
conflicts already delay the eviction, so the port is left always ready.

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
  open while ``fence_req`` is high. A quad that opens an entry after the close-all
  is therefore caught here.

The liveness form of the stuck check was dropped from this model. Rumur's final
liveness pass proved only a few states a second on this state graph.

Results
-------

The runs below are ``make model THREADS=2`` on a shared machine, with wall-clock
times. The earlier record was taken on four threads, before the parked quad, the
fence with HOLD and the descriptor writes were modelled.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``, earlier (four threads, with the core reset)
     - 1,785,258
     - 12,307,773
     - 62 s
     - no error
   * - ``messages.m`` (no core reset)
     - 2,411,482
     - 16,472,870
     - 140 s
     - no error
   * - ``pipeline.m``, earlier (four threads, bursts of six)
     - 4,123,372
     - 38,724,832
     - 172 s
     - no error
   * - ``pipeline.m``
     - 784,143
     - 9,400,504
     - 89 s
     - no error

The message model spends 47 s exploring and the rest in the liveness pass. With
``CORE_RESETS`` set to 1 it finds no error in 4,823,485 states and 35,360,317 rules
fired, in 352 s on one thread, which is over the limit. In the pipeline model an
allocation waited for an eviction 5,552 times (the cover count).

.. code-block:: text

   messages: 2411482 states, 16472870 rules fired in 140s.
   pipeline: 784143 states, 9400504 rules fired in 89s.

Each check was seen to fail. A copy of the model was run with one rule removed or
changed, and the copy stopped with the expected error. The changes and their errors
are:

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed or changed
     - Error reported
   * - messages
     - L2 installs fills during a fence
     - old mapping left in the L2
   * - messages
     - slice walks with a quad in its lookup register
     - a slice walks only with its pipeline empty or parked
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
   * - messages
     - a response is installed whenever ``fence_req`` is low, parked or not
     - quad translated under a mapping older than the last fence
   * - messages
     - a response is installed while ``fence_req`` is high or the quad is parked
     - a slice installs nothing from its walk to the fall of ``fence_req``
   * - messages
     - the parked quad is looked up again while its response is on its way
     - a miss or response belongs to the quad in cycle 4
   * - messages
     - a waiting quad is not parked when ``fence_req`` rises
     - a waiting quad has its request in flight
   * - messages
     - a quad that misses during the fence raises its miss
     - a waiting quad has its request in flight
   * - messages
     - a fence with HOLD raises ``fence_req`` at once
     - the unit is empty during the hold
   * - messages
     - a descriptor write during a fence with HOLD is applied at once
     - descriptor changed with a quad in the unit
   * - messages
     - a descriptor write waits only while ``fence_req`` is high
     - descriptor changed with a quad in the unit
   * - messages
     - the fence completes with a fill outstanding
     - quad translated under a mapping older than the last fence
   * - messages
     - the west ports close only when ``fence_req`` rises
     - none (see below)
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
     - the fence closes one entry, not all
     - slice stuck
   * - pipeline
     - the close-all does not wait for the quad in cycle 4
     - slice stuck
   * - pipeline
     - a complete buffer leaves ahead of the close order
     - blocks leave in close order
   * - pipeline
     - no bank reserve
     - none (see below)

The message model's copies were made from the model as run by ``make model``, and
the pipeline copies for the close-all from the five-quad model. The other pipeline
changes were run on the earlier six-quad model and not repeated, because that part
of the model is unchanged.

Removing "no fill outstanding" from the completion condition was not caught by the
earlier model, because a slice with a waiting quad never raised ``fence_done``. Now
it is. A translation fill that is still out at completion returns after
``fence_req`` has fallen and the L2 installs its old entry. The parked quad is then
looked up again and translated through that entry.

Two changes are not caught. In the message model, closing the west ports only when
``fence_req`` rises lets quads in while a fence with HOLD waits for the unit to
empty. The model can always reach a state in which they stop coming, so only the
length of the wait suffers. In the pipeline model, removing the bank reserve is not
caught, because at two block addresses each address has at most one open entry. An
allocation that waits then always finds a closed block in every full bank. The
failure in design review finding R12 needs a third address. It is still covered by
the latency run with the buffer full of partial blocks, not by this model.

Findings
--------

L2 install during a fence. This was a flaw in the plan as first written. Here is the
trace:

#. Slice 1 misses its residency line, gets it, and then misses its translation. The
   L2 misses too and sends a fill read with ID 5.
#. Software remaps the tile table in memory, then writes START.
#. The L2 fence walk passes the line's set. Slice 0 is empty, walks its lines and
   raises ``fence_done``.
#. The read with ID 5 returns data from before the remap. The L2 installs it, and
   slice 1 uses it. Slice 1 then drains and walks its lines.
#. The fence completes with the old tile-table line valid in the L2. After
   completion, a quad to any of that line's four tiles is translated under the old
   mapping.

The fix is that the L2 installs nothing while a fence runs, from ``fence_req``
rising to its fall at completion. A translation fill in that time goes to the
waiting slice only, which now discards it as well. This costs at most one extra L2
miss after each fence and does not lengthen the drain.

Response after completion. The fill unit is idle again before the response has
reached the slice, so a fence can complete while the response to a parked quad is
still on its way. If the slice used ``fence_req`` alone to decide whether to install
it, the old line would be installed after the fence. Here is the trace:

#. Slice 1 misses its residency line and the fill unit sends the read.
#. Software remaps and writes START. Both slices walk and raise ``fence_done``, and
   the quad of slice 1 is parked.
#. The read returns the bitmap from before the remap. The fill unit passes it on and
   is idle, the L2 walk ends and the fence completes.
#. ``fence_req`` falls at slice 1, and the response arrives after it. The slice
   installs it, then misses its translation, gets the new entry and writes the quad
   with the old residency bit.

The design keeps the parked bit until the response has passed, and the model checks
this. The replay must also wait for the response, otherwise a new miss would be
raised with the old response still on its way.

Quads around a fence. With the parked quad, every quad is translated wholly under
the lines cached before its slice saw ``fence_req``, or wholly after the walks. The
case in which a waiting quad joined a residency line read after the remap with a
tile-table entry from before it no longer occurs. Quads translated between the remap
and the fence can still use old cached lines, so without HOLD their blocks can reach
the old physical tile until the fence completes. Software must therefore still not
reuse a released physical tile until then, or it must use HOLD and remap in the hold.

Descriptor write behind a queued START with HOLD. The deferral first covered only a
running fence with HOLD. A copy of the model in which software writes a descriptor
right after its START with HOLD, whether that START runs or is queued, failed with
"descriptor changed with a quad in the unit":

#. After the reset walks, a quad enters the input queue of slice 1.
#. Software writes START without HOLD, and that fence begins. The crossbar stops,
   so the quad stays in the queue.
#. Software writes START with HOLD. It is queued behind the running fence, so no
   fence with HOLD runs yet and the west ports stay open.
#. Software writes SURF_TABLE. The write is applied at once, while the quad that was
   checked under the old descriptor is still in the queue. It will be translated
   after the fence, against the new table.

The deferral now covers a queued START with HOLD too, from the cycle after the slave
takes the START write to the completion of its fence, and the testbench section
``hold_descriptor_behind_queued_start`` checks it. The checked model still keeps to
the software rule (descriptors change only while STATUS.FENCE_HELD is set), so it
does not itself exercise the wider deferral.

Allocation waits. The architecture plan first said that the bank reserve means an
allocation never waits for an eviction. That holds for the case in R12, where a
single quad finds every entry open. It does not hold for a burst of new blocks. The
eviction reads one row a cycle, so it frees an entry for every four rows read. A
burst of write-through quads, or of quads that each open a new block, uses the free
entries faster than that. The model lets the quad wait in cycle 6 and reaches this
state, as the cover count under Results shows. The design keeps such quads in the
input queue under the issue rule, and this counts as contention.

Decisions the specification must state
--------------------------------------

Remap fence and misses:

* While ``fence_req`` is high, the L2 is neither read nor written. A translation fill
  goes only to the slice that waits for it.
* A quad that waits for a fill when ``fence_req`` reaches its slice, or that misses
  while ``fence_req`` is high, is parked in cycle 4 and raises no miss. A response
  that arrives while the quad is parked or ``fence_req`` is high installs nothing
  and drops nothing.
* The parked quad is looked up again only once ``fence_req`` is low, no miss is
  outstanding and no response is on its way to the slice.
* The L2 walk starts with ``fence_req``. A slice's walk starts once cycles 5 and
  later are empty and cycle 4 is empty or parked. It does not wait for a fill.
* When two slices miss on the same table line, each sends its own read (IDs ``4+s``).
  The L2 does not merge them, and each response answers only its own slice.
* A START written during the reset walk begins its fence, which completes after the
  walks. A START written while one is already queued merges with it, and its HOLD
  is ORed in.
* A queued fence starts only after every slice's ``fence_done`` has fallen. The west
  ports stay open while a fence without HOLD is queued, and quads that enter the
  slices between the two fences are drained by the second.
* A fence with HOLD closes the west ports at its start and raises ``fence_req`` only
  when no quad is left in the queues and lookup registers. Until then the L2 installs
  fills as usual, and its walk starts with ``fence_req``, so it clears those lines.
* A descriptor write waits while a fence with HOLD runs, and a core reset loses it.
  Software must see FENCE_HELD set before it writes a descriptor (see Findings).

Slice pipeline:

* Removal from the match. In cycle 6 a quad uses its cycle-5 match only if that entry
  is still open. If the quad ahead allocated, in its own cycle 6, an entry for the
  same address that is still open, the quad merges into that entry, and this bypass
  comes before the cycle-5 match. Otherwise the quad allocates. A write-through
  entry is closed when it is allocated, so it is never a bypass target.
* Order within cycle 6: the quad's own merge, flush or allocation comes first. Next,
  an entry that became full closes. Then each bank below its reserve closes its
  oldest open entry, which can be the entry just merged into or just allocated.
  Last, the fence close-all runs, once a fence, when stages 5 to 7 are empty and
  cycle 4 holds no quad that goes on.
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
  entry, the quad waits.

Testbench cases
---------------

Each counterexample seen while the models were developed, including the traces of
the changed copies under Results, names a directed case that the testbench needs.
A testbench run prints the case's name when it starts, and the table names the run
that holds each case. A case marked "none" is not in the testbench yet. For example,
the copy that installs a response whenever ``fence_req`` is low leads to
``fence_waiting_miss``, in which the held responses are the last thing the fence
waits for, so the table response can reach its slice just after completion.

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
     - The fence stays busy while the fill is held. The second write uses the new
       entry (or is dropped if the tile is now unmapped).
   * - ``fence_waiting_miss``
     - ``test=fence``, ``test=fence_fill``
     - Start a fence while one quad waits for a residency fill and another for a
       table fill, remap both tiles, and hold both responses past the walks so that
       they are the last thing the fence waits for.
     - The fence stays busy until the responses, nothing is installed, and each quad
       reads its line again after the fence and ends under the new mapping. Quads
       queued behind them follow in order.
   * - ``drain_fill_pending``
     - ``test=drain``, ``test=drain_fill``
     - Start a fence with every combine buffer full and a 120-cycle fill
       outstanding in every slice.
     - Every slice sends blocks before its response arrives (no wait for the fill),
       the drain stays within 300 cycles and each parked quad reads its line twice.
   * - ``fence_miss_during_fence``
     - ``test=fence``
     - Issue a quad whose lines are not cached in the cycle before ``fence_req``
       reaches its slice.
     - No fill is read during the fence. After the fence the quad misses, reads its
       line once and is written under the new mapping.
   * - ``fill_error_during_fence``
     - ``test=miss``
     - Answer a residency fill and a tile-table fill with SLVERR, once in normal
       traffic and once during a fence.
     - Nothing is installed. In normal traffic each quad is dropped and counted in
       FILL_ERROR_DROPS. During the fence STATUS.FILL_ERROR is set, nothing is
       dropped or counted, and each quad reads its line again after the fence.
   * - ``hold_fence_drains_first``
     - ``test=fence``, ``test=hold_fence``
     - Write START with HOLD while quads wait at the west ports, in a full input
       queue and behind a held residency fill, then write SURF_TABLE.
     - Every quad accepted before the ports closed is written under the old table.
       The descriptor write is answered only after completion, and nothing is in the
       unit in the hold.
   * - ``hold_descriptor_behind_queued_start``
     - ``test=fence``
     - Start a fence without HOLD, write START with HOLD while it runs (queued), then
       write SURF_TABLE at once, with traffic on the surface.
     - The descriptor write waits for the queued fence with HOLD to complete. Every
       quad accepted before that fence is written under the old table, and nothing
       reads the new table before RELEASE.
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
   * - ``fence_close_after_cycle4``
     - ``test=fence``
     - Start a fence in the cycle in which a quad that hits is in cycle 4 and the
       stages behind it are empty, with a partial block open.
     - The quad merges before the close-all, its block leaves before completion and
       no entry is open after the fence. Note that the section still passes on two
       RTL copies whose close-all starts a stage too early, because the close of a
       block keeps taking a merging quad in the same cycle, so a premature close-all
       is not seen at the ports with this stimulus.
   * - ``two_bank_close_order``
     - ``test=merge``
     - Close a block in each bank in quick succession while the first bank is
       written, so the later block's buffer fills first.
     - Blocks leave in close order.
   * - ``burst_new_blocks``
     - ``test=merge``
     - Send back-to-back write-through quads to one slice.
     - Quads wait (in the input queue, by the issue rule) and the input stalls. No
       quad is lost, and blocks leave in order.
