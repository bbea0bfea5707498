Edenite-ROP write unit: plan
============================

Edenite-ROP is the sparse render-target write unit of one render backend. It takes
2x2 quads from the color and depth pipes on four west ports, finds the 64 KB tile
that each quad writes, drops writes to tiles that are not resident or not mapped, and
merges the rest into 64-byte blocks that leave on two east write ports. We build it
as two levels. ``rop_slice`` is a hardened partition, placed four times, with an
input queue, the tile translation and residency caches, the write-combine buffer and
its eviction. ``rop_write`` is the top. Its west strip holds the input registers, the
surface check and the crossbar that sends each quad to its slice. Its east strip
holds the two egress arbiters, the second-level translation cache (L2) and the fill
unit on the AXI4 read port. The AXI4-Lite slave, the counters and the remap drain
controller sit at the north end of the channel between the two slice columns. The
ports, registers and ordering rules are given in the interface specification and
are not repeated here.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``core_clk``
     - 0.938 ns
     - 10 ns
     - Slices, crossbar, L2, fill unit, egress, drain controller, register file,
       counters and perf events
   * - ``ctrl_clk``
     - 1.876 ns
     - 10 ns
     - AXI4-Lite slave only

``ctrl_clk`` is ``core_clk`` divided by two in the GPU's clock generator and arrives
on a separate pin, with each rising edge on a rising edge of ``core_clk``. Both clocks
are defined in one SDC and timed together. There are no asynchronous crossings and
no synchronizers, and the slices see ``core_clk`` only.

The register file is in the core domain, so the only paths between the clocks are
the slave's access strobe, address and write data into the register file, the read
data and the wait request (``access_wait``) coming back, and the registered core
reset that the slave uses to stay idle. With coincident edges the timer gives each
of them one core period without any exception in the SDC. A path from ``ctrl_clk``
is captured at the next ``core_clk`` edge, and a path from ``core_clk`` launched at
the edge between two ``ctrl_clk`` edges is captured at the next ``ctrl_clk`` edge.

The slave raises its strobe for one ``ctrl_clk`` cycle and holds address and data
with it. At the first core edge that sees the strobe high and its registered copy
low, the register file captures the access (write flag, address, data and strobes)
into core-domain registers. It decodes and applies a write, or forms the read data,
from those registers in the next core cycle, so no path between the clocks has more
than a few gates (the first placement had up to 19 levels there, see
runs/top_place_timing.rst). A write therefore takes effect at the core edge that
coincides with the ``ctrl_clk`` edge raising ``csr_bvalid``. The one exception is a
descriptor write during a fence with HOLD, for which the register file asks the
slave to keep the strobe high and wait (section Remap fence). The slave takes the
read data one ``ctrl_clk`` cycle after the strobe cycle and issues no access
meanwhile. The slave keeps the strobe low for at least one ``ctrl_clk`` cycle
between accesses, because an access right behind another would otherwise not be
seen. We use a level strobe rather than a toggle because a control reset alone would
leave a toggle out of step with the core's copy and make up an access. While the
core domain is in reset the slave accepts no address and issues no strobe (it sees
the core reset after the core's own reset register), so no AXI4-Lite channel accepts
while the register file is in reset.

These paths only work if both clocks reach the register file together. The
``ctrl_clk`` tree is delayed at its root to match the insertion delay of the
``core_clk`` tree at the register file, and the skew between the two clocks at
these registers must stay within 30 ps at SS and FF. The flat timing run across the
hierarchy checks it. SRAM clock pins are taken off the macro tree and hung on the
register tree, to keep each SRAM in step with the flops that drive and capture it.

Pipeline
--------

The hit path below is counted from the west input register and assumes no
contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - 0
     - top, west strip
     - West input register. The surface's descriptor fields (valid, first and last
       tile) are selected by the surface ID into a stage register beside the quad.
   * - 1
     - top, west strip
     - Range check, relative tile, tile key and slice hash into the check register.
       Quads out of range or without byte enables are dropped here.
   * - 2
     - top, west strip
     - Crossbar arbitration (round robin for each slice, one credit spent).
   * - 3
     - top, west strip
     - Crossbar output register, which drives the slice's ``in_valid``.
   * - 4
     - slice
     - Slice input register. The input queue is bypassed when it is empty. The quad
       is issued to the lookup and its macro address latched at the end of the
       cycle.
   * - 5
     - slice
     - Translation and residency macros read, tag compare and way select.
   * - 6
     - slice
     - Physical block address and the match against all combine entries in one
       stage. Quads on a tile that is not resident or not mapped are dropped.
   * - 7
     - slice
     - Merge or allocate decision, dword-valid update, bank and row, closes.
   * - 8
     - slice
     - Combine SRAM write.

The surface check first had one cycle (cycle 1 of the plan), and placement showed
its descriptor multiplexer, compares, subtract and hash at 24 to 26 logic levels
(runs/top_place_timing.rst). It now has two, which moves the slice's stages one
cycle later than the plan's first numbering. Behind its registered ``ready`` each
west port has a one-quad skid, so a port takes a quad every cycle while the quads
ahead move on.

The eviction path is counted from the cycle in which the slice selects a closed block.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0 to 3
     - Rows 0 to 3 read from the block's bank, one a cycle.
   * - 4
     - Row 3 lands in the bank's block buffer, and beat 0 is copied into the beat
       queue.
   * - 5, 6
     - Beats 0 and 1 in the slice output register (``blk_valid``).
   * - 6, 7
     - Beats 0 and 1 in the top's egress register.
   * - 7, 8
     - Beats 0 and 1 in the east output register, beat 1 with ``wrM_last``.

The figures below were measured in RTL simulation of ``rop_write``. The two bounds
come from the testbench run ``test=latency``, which also repeats the hit path with
every combine buffer full of partial blocks.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Measured
     - Bound
   * - Hit quad
     - West input register (cycle 0)
     - Combine SRAM write
     - cycle 8 (``perf_merge`` in cycle 10)
     - 11
   * - Eviction
     - Block selected (cycle 0)
     - Last beat in the east output register
     - cycle 8
     - 9
   * - Quad into a slice
     - West input register (cycle 0)
     - ``in_valid`` at the slice
     - cycle 3
     -
   * - Block out of a slice
     - Beat on ``blk_*`` in cycle N
     - Same beat on ``wrM_*``
     - cycle N+2
     -
   * - Perf events
     - ``ev_*`` at the slice
     - ``perf_*``
     - one cycle later
     -
   * - Fence start
     - The slave takes the FENCE.START write
     - ``fence_req``
     - two cycles later
     -
   * - L2 hit
     - ``miss_valid`` rises
     - ``rsp_valid``
     - 3 cycles later
     -
   * - Fill
     - R beat taken into the fill unit's response register
     - ``rsp_valid``
     - one cycle later
     -

The hit path leaves three cycles of its bound spare after the second surface-check
cycle, for a transit register or a longer lookup if the floorplan needs one. The eviction path has one spare cycle.

"Without contention" is defined in the interface specification, section Latency. In
terms of this pipeline it means that the quad finds its slice's input queue empty and
no stage ahead of it stopped by a miss, that the merge does not write the block's
bank while its four rows are read, and that the egress grants the block at once
because the port is ready and the pair's other slice is idle. Latency runs must state
these conditions.

Flow control. The crossbar holds ``SLICE_CREDITS`` (8) credits for each slice, one
for the slice's input register and seven for its queue. A credit comes back about
five cycles after it is spent (sent in cycle 3, returned by the slice the cycle after
the quad is issued to the lookup, registered in the top), so eight credits keep one
quad a clock flowing into each slice.

Issue rule. The head of a slice's queue is issued to the lookup only when the free
combine entries outnumber the quads in cycles 5 to 7, because each of those quads
may still allocate an entry in cycle 7. A quad therefore never stalls in cycle 7, and
under back-pressure quads wait in the queue. The head also waits while ``fence_req``
is high, before ``init_done``, and in cycles in which the walk, an install or a
replay read uses the lookup macros.

East side. ``blk_ready`` comes from a flop, so the egress keeps a one-beat hold
register for each slice to take the beat already on its way when ready falls. The
east output register has a one-beat skid. ``wrM_ready`` drives only the load
enables of the output and skid registers and a few control flops, and the egress
register behind them sees a registered ready. That keeps the 470 ps input budget
away from the enables of some 320 data flops in the egress register. A fill response
is not stalled (``fill_rready`` stays high), so an install takes the L2 macros ahead
of any lookup.

Rate. A slice takes one quad a clock, so the unit takes four when the four ports'
quads fall on different slices. Each east port takes one 256-bit beat a clock from
its two slices (``wr0`` from slices 0 and 2, ``wr1`` from slices 1 and 3), so the
unit sends one block a clock and each slice one block every four cycles on average.
The egress arbitrates between the two slices of a pair per block, and between blocks
the slice that did not send last goes first, so the two beats of a block stay back
to back. The testbench run ``test=workload`` measured 4,000 quads and 998 blocks per
thousand cycles, the lowest of its three steady patterns.

Misses. The slice pipeline is in order and stops on a miss. The quad waits in cycle
4 while the slice asks the top over its miss port, installs the returned line and
looks the quad up again. A quad is dropped as unmapped as soon as either cache gives
a known zero (a resident bit of 0 or an entry that is not mapped), even if the other
lookup missed, and no fill is issued for it because no fill could change the
outcome. When both caches miss the residency line is asked for first. Translation
misses go to the L2, which misses to the fill port. Residency misses go to the fill
unit directly. The slice registers the response before it installs it, so that the
top's response wires get a whole cycle, and a miss costs the response time plus 3
cycles. At a fence the waiting quad is parked instead, and its response is thrown
away (section Remap fence).

Address mapping and lookup tables
---------------------------------

The tile is address bits 43:16. The top subtracts the descriptor's first tile to get
the relative tile, which must fit in 18 bits, so a surface spans at most 2^18 tiles of
64 KB (16 GB). The tile key is ``{surface, relative tile}``, 22 bits. The slice hash
folds the key into two bits, the even key bits into bit 0 and the odd bits into
bit 1. Relative tile bits 0 and 1 are key bits 0 and 1, so tiles 4k to 4k+3 of one
surface go to four different slices. The slice receives the surface, the relative
tile and address bits 15:4 (``in_offset``), and forms the 30-bit physical block
address ``{PFN, addr[15:6]}`` in cycle 6.

Translation cache. Two ways of 256 sets, one fakeram7_256x34 for each way, indexed by
relative tile bits 9:2.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - valid
   * - 32:21
     - tag, ``{surface, tile[17:10]}``
   * - 20
     - mapped
   * - 19:0
     - PFN

Tile bits 1:0 need not be stored. With the surface and tile bits 17:2 fixed, the four
values of tile bits 1:0 give four different slice numbers, so inside one slice they
follow from the rest of the key. For example, tiles 8 to 11 of surface 3 land in
four different slices, so the slice that holds tile 9 never sees tiles 8, 10 or 11
and needs no bits to tell them apart.

Replacement is least recently used within the set. Each set has one LRU bit in flops
(256 in all) that names the way to replace. An install goes to an invalid way if
there is one (way 0 before way 1), otherwise to the way named by the bit. A hit
updates the bit, one cycle after its compare, only when that compare ends the lookup
(the quad is written or dropped as unmapped), and not when the quad then waits for
its residency line. An install updates it too. Each update points the bit at the
other way. The walks clear it.

Residency cache. 256 direct-mapped lines of 64 tiles. The bits are in the
fakeram_256x64 and the tags in the fakeram7_256x32. A line holds relative tiles
``64n`` to ``64n+63`` of one surface and tile bits 5:0 select the bit. The index is
tile bits 13:6, and the tag is valid and ``{surface, tile[17:14]}``, 9 of the 32
bits. The surface is not folded into the index, so two surfaces written at the same
relative tiles (a color and a depth surface, say) share lines and evict each other.
The walk clears the tags only and leaves the bit macro idle. Note that a slice only
ever reads the quarter of a line's bits that hash to it. We keep the whole line
because the fill returns it and the macro is 64 bits wide anyway.

L2. 256 direct-mapped lines of 128 bits in two fakeram_256x64 side by side. A line
holds the four tile-table entries of one 16-byte table line (relative tiles ``4n`` to
``4n+3``), each stored as mapped and PFN (21 bits). The line's valid bit and
tag ``{surface, tile[17:10]}`` (13 bits) are kept in its spare bits. That uses
4 x 21 + 13 = 97 of the 128 bits, and the L2 needs no tag macro. The index is tile
bits 9:2 with the surface XORed into its upper four bits, which keeps surfaces
written at the same relative tiles from evicting each other (surfaces 1 and 2 at
relative tile 0 use lines 16 and 32). The four entries of a line belong to four
different slices. Each slice's miss is registered in the top and served by its own
state machine, and lookups from the four slices take the macros round robin.
Each slice's answer registers sit behind a clock gate that opens when that slice's
lookup is in its compare cycle or a fill response is for that slice, both decided
by registers; the tag compare on the macros' read data is the registers' load
enable, not the gate's. A gate is clocked ahead of its flops, and with the compare
as the gate's enable the top's global route ended 374.8 ps short at SS at
``u_l2.g_slice[1].u_rsp_gate`` (run 47).

While a fence runs, and during every walk, the L2 is neither read nor written.
Translation requests go straight to the fill port, and a table line that returns
meanwhile is passed to the waiting slice only and not installed. The slice, whose
quad is parked by then, does not install it either. The protocol model check showed
why. A line read from memory before software's remap but returning
during the fence would otherwise be installed and still be in the L2 after the
fence. The L2 walk starts in the same cycle as the fence, while each slice starts
its own walk once its pipeline is empty.

Fill unit. A slice has at most one miss outstanding, so each fill ID (interface
specification, section Fill port) has at most one read outstanding. The fill unit
keeps one outstanding bit for each of the eight IDs, set at the read's AR transfer,
and the read address of each
slice's current fill, for FILL_ERROR_ADDR. The slice and the kind of a response
follow from its ID, so no reorder buffer is needed. Requests from the four slices
are taken round robin. Two slices that miss in one L2 line each read it under their
own ID (4+s), and outside a fence the second install writes the same line again. A
response with an error,
or with ``fill_rlast`` low, installs nothing and is passed to the slice as
``rsp_error``. A response whose ID has no read outstanding is ignored. An error in
the same cycle as a write to FILL_ERROR_CLEAR is kept.

Memories
--------

Only released shapes are used.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Top
     - Total
     - Organisation
   * - Translation cache
     - fakeram7_256x34
     - 2
     -
     - 8
     - one macro a way, 256 sets
   * - Residency bits
     - fakeram_256x64
     - 1
     -
     - 4
     - 64 tiles a line, direct mapped
   * - Residency tags
     - fakeram7_256x32
     - 1
     -
     - 4
     - valid and tag of each line
   * - Combine data
     - fakeram7_128x64
     - 4
     -
     - 16
     - two banks by two halves
   * - L2
     - fakeram_256x64
     -
     - 2
     - 2
     - side by side, one 128-bit line
   * - Total
     -
     - 8
     - 2
     - 34
     -

The withdrawn fakeram_256x128 held the combine data of a slice and the L2. A
build-time script writes the flow's macro list from the kit's without the 256x128,
and both levels read only that list. The hand-off shows that no netlist instantiates
the withdrawn shape.

Combine data rebank. A block is four 128-bit rows, one quad each. Entry ``e`` sits in
bank ``e % 2`` at rows ``4*(e/2)`` to ``4*(e/2)+3``. Each bank is two fakeram7_128x64,
one for dwords 0-1 and one for dwords 2-3 of the row. For example, entry 5 is in bank
1 at rows 8 to 11, and a quad on row 2 of that block writes row 10 of both halves of
bank 1. The macros are single port with no write mask, so a half-row is written
whole, and a half in which the quad sets no dword is not enabled. The allocator puts
a new block in the bank opposite to the last allocation when that bank has a free
entry, and otherwise in the same bank. The first allocation after reset goes to bank
0. Within a bank it takes the lowest free entry, which is picked a cycle ahead and
held in a register.

SRAM read cycle. The kit provides a typical view only, so these figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Core period less setup uncertainty
     - 910
   * - Clock to output at the typical view
     - 218
   * - Clock to output derated by 10%
     - 240
   * - Left for logic after a read (910 less 240)
     - 670
   * - Macro input setup
     - 50

Each bank's two macros feed the block buffer of that bank, so the read route has no
bank multiplexer and the read lands in a flop in the cycle after the read. The bank
is chosen at the output of the block buffers, a cycle later. In the lookup the 670 ps
cover the tag compare and way select of cycle 5.

The compare also decides whether the quad in cycle 4 moves on (found) and so whether
the queue's head is issued in the same cycle. The cycle-4 and cycle-5 registers load
on those two decisions, while their clock gates open on conditions that registers
alone decide: that a read could be issued, and that a fresh quad is in cycle 4. A
gate is clocked ahead of its flops, and with the compare's result as the stage-4
gate's enable the routed slice missed setup at SS by 87.7 ps there (sign-off's slack
check, run 40); as the registers' load enable it has their clock.

Write-combine buffer and eviction
---------------------------------

``COMBINE_ENTRIES`` is 48, so each bank holds 24 entries. Each entry keeps its state
in flops, because all entries are matched in one stage. The state is the block
address (30 bits), a 16-bit mask, a write-through flag with its row, and whether the
entry is free, open or closed. For a merged block the mask holds one valid bit for
each of the 16 dwords. For a write-through block it holds the 16 byte enables of its
one row.

Merging rules. A quad is whole when each dword has all four byte enables set or none.

- A whole quad merges into the open entry of its block address, or allocates a new
  entry when there is none.
- A whole quad that sets only one dword of a pair (dwords 0-1 or 2-3 of its row) whose
  other dword is already valid closes the entry and allocates a new one. Writing the
  half-row would otherwise overwrite the valid dword. For example, a quad setting
  only dword 1 of row 2, after an earlier quad set dword 0 of row 2, opens a new
  block.
- A quad that is not whole is written through. Any open entry of its block is closed
  first, then the quad takes a new entry that closes at once.

A block closes when all 16 dwords are valid, when one of the rules above closes it,
when its bank runs short of room, or at a fence. Closed blocks leave the slice in the
order in which they closed. At most two entries close in one cycle, and they are
passed to the eviction in this order: a room or fence close, then the entry that the
quad closes, then the quad's own write-through block. A flushed entry therefore
always leaves before the block that replaced it. The closes reach the eviction queues
one cycle after the cycle-6 decision, through one register.

Room and fence closes. A bank is short of room when fewer than two of its entries are
not open, and then its oldest open entry is closed. Closed entries that still wait
for eviction count as not open here. Counting only free entries would close one more
entry every cycle while an eviction is under way. At a fence every open entry is
closed in the same way, oldest first. Each bank keeps its open entries in allocation
order for this. At most one room or fence close happens a cycle. It is chosen one
cycle before it takes effect, from registers, and the banks take turns when both
want one. The close is dropped if a quad has closed that entry in the meantime, and
a bank with a close pending is not chosen again. No close is chosen for a cycle in
which a write-through quad is in cycle 7, which keeps the closes of one cycle to two.

Entry clock gates. Each entry's address, row and write-through flag sit behind one
clock gate and its mask behind another. The free entry that a bank holds ready for
the next allocation loads the address fields of every valid quad in cycle 6,
whether the quad allocates or not: nothing reads a free entry's fields until an
allocation has written all of them, so a load that no allocation follows is lost.
The address gate's enable is then decided by registers (a valid quad in cycle 6 and
the bank's ready entry) instead of by the match and the conflict test. The mask gate
opens for the ready entry and for each target entry of a quad that is not written
through, and the conflict test selects the new mask (a conflicting quad closes its
target, which keeps its mask). The age order's slots load in the same way: their
gate opens when an append can come, and the append itself selects their new value.
With the allocation decision as these gates' enables, the routed slice missed setup
at SS by 131.0 ps at a mask gate (sign-off's slack check, run 47); with the enables
from registers it missed by 109.7 ps, 673 endpoints against 905, at a lookup SRAM's
address (run 48).

Hazards between neighbouring quads:

- A quad in cycle 6 whose block the quad ahead is allocating in cycle 7 merges into
  that new entry by bypass. A write-through entry is never a bypass target.
- An entry that the quad ahead closes in cycle 7, or that a room or fence close takes
  in this cycle, is removed from the match of the quad behind, which then allocates a
  new entry. That entry closes later, so it leaves later.
- An entry can be selected for eviction no earlier than the cycle after its last SRAM
  write. It is released once its last row has been read, and it counts as free for
  the issue rule one cycle later.
- A single new block never waits for an eviction, because room closes keep an entry
  free in each bank. A burst of new blocks can use entries faster than the eviction
  frees them. The quads then wait in the queue under the issue rule, which counts as
  contention.

Eviction. At full rate a slice needs one row write and one row read a clock on two
single-port banks, so the banks are fully used and eviction must not depend on the
order in which quads arrive. Each bank keeps its closed entries in a queue in close
order, and a one-bit queue of ``COMBINE_ENTRIES`` + 2 places records which bank
closed each block. Each bank reads its own oldest closed block, one row a cycle, in
every cycle that the quad write leaves that bank alone, so the two banks can read in
the same cycle. Starting a block (the selection, which ``ev_evict`` reports) is
limited to one bank a cycle, and the banks take turns when both want, so the event
stays at a fixed distance from the selection. Rows land in the bank's block buffer.
A bank does not start a block while the buffer's half for rows 0 and 1 still holds
an unsent beat, and it does not read row 2 while the other half does, unless that
beat is copied out in the same cycle. The next block can therefore start while the
last beat of the previous one waits for the egress.

The block buffers are copied one beat a cycle into a three-beat queue in front of
``blk_*``, in the order of the one-bit queue. A block's first beat is copied only
when all four rows are in, so its two beats leave back to back. The three-beat queue
is needed when two ports share a slice (A B A B) while ``blk_ready`` alternates in
one phase. The two blocks then complete a cycle apart, and without the third place
a read slot is lost. A block whose bank is not written is read in four consecutive
cycles, which gives the eviction path above. For example, with quads arriving
A A B B on blocks in opposite banks, the merge writes each bank for two cycles at a
time and the eviction reads the other bank meanwhile, so reading still runs at one
row a clock.

Both beats of a block are always sent. A merged block with data only in rows 2 and 3
still sends beat 0, with all its byte enables zero. A write-through block has its
quad's enables on its own row and none elsewhere.

Slice boundary
--------------

``rop_slice`` is hardened once and placed four times, so it takes no parameter
override and no instance-specific pin. Every output of the slice comes from a
flip-flop, and every input is captured in a flip-flop before it is used in more
than a few gates, so that the wires across the die get most of a cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Behaviour
   * - Quads in
     - ``in_valid``, ``in_data`` (128), ``in_be`` (16), ``in_surface`` (4),
       ``in_tile`` (18, relative tile), ``in_offset`` (12, address bits 15:4),
       ``in_credit``
     - Credit flow control. After reset the top holds ``SLICE_CREDITS`` (8) credits
       for each slice and spends one on each quad that it sends. The slice pulses
       ``in_credit`` for one cycle for each quad that leaves its input queue for the
       lookup stage, or that is discarded by a reset walk. The slice never drops a
       quad for lack of room.
   * - Misses
     - ``miss_valid``, ``miss_kind`` (0 translation, 1 residency),
       ``miss_surface``, ``miss_tile``, ``rsp_valid``, ``rsp_error``, ``rsp_data``
       (64)
     - At most one miss is outstanding. The slice raises ``miss_valid`` with the key
       and holds it until ``rsp_valid``, a one-cycle pulse from the top. The slice
       clears ``miss_valid`` at the edge that samples ``rsp_valid``, so the top
       never sees a stale request. ``rsp_valid`` comes at least 3 cycles after
       ``miss_valid`` rises. A translation response carries the tile-table entry,
       mapped in bit 20 and the PFN in bits 19:0. Bits 63:21 are ignored. A residency
       response carries the 64-bit bitmap line of the quad's 64 tiles. ``rsp_error``
       marks a fill error, with no data.
   * - Blocks out
     - ``blk_valid``, ``blk_ready``, ``blk_addr`` (30), ``blk_data`` (256), ``blk_be``
       (32), ``blk_last``
     - Valid/ready, two beats a block as on the east ports. ``blk_ready`` comes from
       a flip-flop in the top and does not depend on ``blk_valid``.
   * - Fence
     - ``fence_req``, ``fence_done``
     - While ``fence_req`` is high the slice takes no quad from its queue. Once its
       pipeline is empty, apart from a quad parked in cycle 4, it closes every open
       entry, sends every block and walks its lookup macros to clear their valid
       bits, all once for each rise of ``fence_req``. ``fence_done`` rises when all
       of that is finished and falls in the cycle after ``fence_req`` falls. If
       ``fence_req`` falls before ``fence_done`` rises, the slice finishes the work
       and goes back to idle without raising ``fence_done``. A ``fence_req`` during
       the reset walk waits for ``init_done``. A miss outstanding when ``fence_req``
       rises is not waited for, and its response is taken and discarded.
   * - Status
     - ``init_done``
     - Low during the 256-cycle walk after reset, high afterwards.
   * - Events
     - ``ev_merge``, ``ev_unmapped``, ``ev_fill_error``, ``ev_evict``
     - One-cycle pulses from flip-flops, one cycle after the event (the combine SRAM
       write, the drop, the eviction selection). The top registers them once more
       onto ``perf_*`` and into its counters.
   * - Scan
     - ``scan_en``, ``scan_in`` (2), ``scan_out`` (2)
     - Two chains. In the RTL ``scan_out`` is tied low and the chains are stitched
       in layout.

The clock is ``core_clk`` and the reset ``core_rst_n``, which the top drives from its
own reset register. The slice registers it once more.

Timing across the boundary, without contention. The top's crossbar output register
holds a quad in cycle 3, the slice's input register in cycle 4. For an eviction
selected in slice cycle 0, the slice presents the first beat in cycle 5 and the last
in cycle 6. The top's egress register and the east output register add one cycle
each, so the last beat is at the east port in cycle 8.

Remap fence
-----------

A fence runs in this order:

1. Software writes FENCE.START. One cycle after the slave takes the write, which is
   the later of its AW and W transfers unless the slave makes the write wait behind a
   read or a B response, the drain controller raises ``fence_req`` to the four slices
   and stops the crossbar, which stalls the input of all slices in the same cycle,
   and the L2 starts its walk. Each slice stops taking quads out of its input queue.
2. Quads past the queues (at most five, in slice cycles 4 to 8) finish under the
   cached mapping. A quad that waits for a fill in cycle 4 is parked there instead,
   as described below.
3. When the stages behind cycle 4 are empty, and cycle 4 is empty or parked, a slice
   closes all open entries and evicts them, and at the same time walks its
   translation and residency macros to clear their valid bits.
4. The fence completes when all four slices have raised ``fence_done``, the egress is
   empty, no fill is outstanding and the L2 walk has ended. ``fence_req`` then falls,
   a parked quad is looked up again, and the quads held in the queues go on behind
   it under the new mapping.

Quads in the input queues wait for the fence because they have not been translated
yet, and translating them afterwards under the new mapping is correct. Letting them
through would also break the drain bound. Each of the eight queued quads could open
one more block, adding four cycles each.

Parked quad. A slice does not wait for a fill at a fence. The lookup sets
``stage4_parked`` when ``fence_req`` is high and the cycle-4 register holds a quad
that is neither being compared nor about to be read again. While the bit is set, or
``fence_req`` is high, a response installs nothing and drops nothing. An error
response still sets the fill unit's sticky error but is not counted as a drop. A
quad that misses then raises no request, so a quad that was past the queue and
misses during the fence is parked a cycle later.
The parked quad keeps its register, and the queue head cannot be issued past it.
Once ``fence_req`` is low, no miss is outstanding, no response is waiting to be
installed and no walk runs, the lookup clears the bit and starts the replay read
that normally follows an install. The quad is then compared under the new mapping
and usually misses again. We keep the bit set until the last response has passed
because the fill unit is idle again a cycle before the L2's answer register hands
the response to the slice, so the fence can complete while the response is still on
its way, and ``fence_req`` alone would let the slice install it.

A waiting quad therefore never joins a residency line read after software's remap
with a cached tile-table entry from before it. Every quad is translated entirely
under the old cached mapping or entirely after the walks.

Fence with HOLD. The drain controller first closes the west ports and lets the
crossbar and the slices run on, with ``fence_req`` low, so every quad already
accepted is handled as if no fence were running, including one that waits for a
fill. It counts, for each slice, the quads that the crossbar has sent and that the
slice has not yet merged or dropped. Every quad ends in exactly one of
``ev_merge``, ``ev_unmapped`` and ``ev_fill_error``, so the count returns to zero
exactly when the slice is empty. A slice holds at most 13 quads (eight credits and
five stages behind the queue), so four bits are enough. When the west strip is empty
with every ready low, no crossbar output is valid and the four counts are zero, the
controller goes on with step 1. That test is registered, which is safe because
nothing can enter once the ports are closed. The ports then stay closed through the
fence and the hold, until RELEASE.

Descriptor writes during a fence with HOLD. From one cycle after the slave takes
the START write to the fence's completion, while the START is queued behind another
fence too, the drain controller raises ``descriptor_blocked``. A descriptor write
that the register file captures then is not applied. The register file raises
``access_wait`` to the slave from its own flops, the slave keeps the strobe high and
holds back the B response, and the register file applies the write from its captured
registers in the cycle after the completion. The held strobe keeps the captured
registers loading the same access. A control reset drops the strobe and so abandons
the write, and a core reset clears it. For example, software that writes START with
HOLD and then SURF_TABLE[2] sees the B response of the second write only after the
fence has completed, and a quad still waiting for its table fill at the START reads
the old table.

Fence requests. The drain controller keeps one running fence, one queued START and
the held state.

- A START while no fence runs launches at once, but only once every ``fence_done``
  of the previous fence has fallen. Until then it counts as queued.
- A START while a fence runs is queued. A second START merges with the queued one,
  and their HOLD bits are ORed. STATUS.FENCE_QUEUED is set exactly while a START
  waits to launch. STATUS.FENCE_BUSY is set from the launch, so it covers the time a
  fence with HOLD waits for the accepted quads.
- A START while a completed fence is held launches at once. The hold ends only with
  RELEASE, so the west ports stay closed through the new fence. With HOLD, that
  fence finds the unit empty and goes on to step 1 in the next cycle.
- START and RELEASE in one write release first, then start.
- A START during the reset walk launches, and the slices begin their part when their
  walk has ended. It restarts the L2 walk, so the west ports can open up to 256
  cycles later than after a plain reset.

Drain bound. With every combine buffer full when the fence starts, each of the five
quads past the queues can open one block, so a slice has at most 48 + 5 = 53 blocks
to send. Each east port carries two slices at one beat a clock, so each slice sends
one block every four cycles, which is also its rate of one row a clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - From the slave taking the START write to ``fence_req`` and the crossbar stop
     - 1
   * - Last quads through the pipeline
     - about 5
   * - 53 blocks at four cycles each
     - 212
   * - Selection of the last block to its last beat
     - 8
   * - Estimate of the drain, against the limit of 300
     - about 226
   * - Measured drain, testbench run ``test=drain`` (176 blocks, W transfer to the
       last beat)
     - 189

The walks take 256 cycles. The L2 walk starts with the fence and each slice's walk
once its pipeline is empty, about 6 cycles in, so the walks end near cycle 262 and
set the completion time at 48 entries. In the same run the completion was seen 268
cycles after the W transfer, and between 258 and 274 cycles with quads still
arriving during the fence. These are read from STATUS over AXI4-Lite, so they
include some polling time. At 64 entries the eviction would have set the time, at
about 290 cycles.

A fill outstanding at the start does not delay the closes, the eviction or the
walks, because its quad is parked at once. The fence still waits for the response,
which reaches the fill unit's response register a cycle after its R transfer and
clears the outstanding bit a cycle later. The completion is therefore the later of
about 262 cycles and the R transfer plus about 3 cycles. With a fill latency of 60 to
250 cycles the estimate stays at about 226 cycles to the last beat and about 262 to
completion. Waiting for the fill instead would add its latency, and that of a
second fill when the quad then missed in the translation cache too, before the
slice's walk could begin. The testbench run ``test=drain`` repeats the full drain
with a fill of 120 cycles outstanding in every slice at the start. It measured 176
blocks with the last beat 192 cycles after the W transfer, and saw the completion
between 256 and 272 cycles. A directed simulation outside the testbench, with an
80-cycle fill outstanding, gave 263 cycles to completion, against 377 for the RTL
that still waited for the fill. For a fence with HOLD the same figures count from
the end of its wait for the accepted quads, which is set by their fills and by any
back-pressure.

Resets
------

Each domain has a synchronous, active-low reset, registered where it enters
the top. Every ready and valid output comes from a flop that is cleared by that
register, so a port goes quiet at the second rising edge that samples its reset low.
The slice registers ``core_rst_n`` once more, so the wire across the die is timed like
any other slice input. A port cannot go quiet at the first edge, because that would
need a path from the reset pin through to the output. The design review of the plan
(finding R8) shows that it does not fit. The reset input delay of 469 ps (half the
core period), the east output budget of 470 ps and the 28 ps uncertainty add up to
967 ps against a period of 938 ps.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Keeps running
   * - ``core_rst_n``
     - Combine buffers, queues, credits, block buffers, the fill ID table, fence state,
       register file, descriptors and counters. Work in flight is lost.
     - AXI4-Lite slave
   * - ``ctrl_rst_n``
     - AXI4-Lite slave
     - Everything in the core domain, including the register file, descriptors,
       fence state and counters

Core reset. The memory fabric's side of ``wr0``, ``wr1`` and ``fill`` is reset by the
same signal, so no beat or read is left half done. The valid bits of the lookup
caches are in SRAM, where they survive reset and power up random. After
``core_rst_n`` rises, each slice walks its 256 translation sets and residency lines and
the top walks the 256 L2 lines, one write a clock. ``init_done`` is low during the
slice's walk, and the west ports stay not ready until all four slices and the L2 have
finished. A quad that reaches a slice during its walk is discarded and its credit
returned, although with the west ports closed none can arrive. A quad offered in the
first cycle after the reset waits for ``ready``. Software may program the descriptors
during the walk without a fence, because no quad can be in the unit then.

While the core domain is in reset the AXI4-Lite slave accepts no address and issues
no strobe. An access that it took before the reset is served once the reset has
ended. STATUS.INIT_BUSY is masked with the registered core reset, so it reads 0
during the reset and 1 during the walk.

.. list-table::
   :header-rows: 1

   * - Port behaviour around a core reset
     - Value
     - Source
   * - West ports ready after the reset ends
     - 259 cycles, limit 300
     - measured in the testbench
   * - ``fill_rready`` high
     - from the second ``core_clk`` edge that samples ``core_rst_n`` high
     - RTL, checked by the testbench from the 4th cycle
   * - ``csr_awready``, ``csr_wready``, ``csr_arready`` low
     - by the third ``core_clk`` edge that samples ``core_rst_n`` low
     - RTL, checked by the testbench from the 3rd ``ctrl_clk`` edge

Control reset. The slave's strobe is forced low, so the core domain sees no access
until the slave starts a new one. The first access after the control reset is served
normally, because the register file's copy of the strobe is low by then.

Modes and scan
--------------

``func`` is the mission mode. ``shift`` holds ``scan_en`` at 1 and runs both clocks at
10 ns. The design is full scan. Clock gates are the kit's ICGx1_ASAP7_75t_R behind the
clock-gate wrapper, with ``scan_en`` on the cell's test enable, so the gated clocks
run during shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
   * - 2 in each slice, 8 in all
     - ``rop_slice``, stitched in the slice's layout
     - ``core_clk``
   * - 7
     - top, core domain
     - ``core_clk``
   * - 1
     - top, control domain
     - ``ctrl_clk``

The 16 chains keep to their clock domain, so no lockup latch is needed.

The flow swaps every flop for the scan flop of the same drive and Vt after the
floorplan and strings the chains after the first global placement, along a curve
through the flops of each domain, cut into pieces whose lengths differ by one flop at
most. Chain ``k`` of slice ``s`` is top chain ``2s + k``. SDFH has only an inverted
output, so each flop inverts the shifted bit, and a chain of odd length returns the
pattern inverted. In the first slice run the two chains held 3,905 and 3,904 flops,
and at the top chains 8 to 14 held 1,524 or 1,525 and chain 15 held 97.

Most hold buffers of the first slice tree sat on scan-in pins between flops behind
different clock gates, whose branches share no clock path (runs/slice_tree_analysis.rst).
In the slice the chains are therefore put in order again once the tree is built,
by clock leaf with the leaves in tree order. Each chain keeps its ports and its
flops, and the stitch report is written again for the scan shift simulation. That
took the hold buffers on scan-in paths from 4,401 to 69 (runs/slice_tree_fixes.rst).
The top's chains pass through the slices and keep their order.

The stitch report lists the flops of every chain in shift order. Before it simulates,
the scan shift check traces each chain in the routed netlist from ``scan_in`` to
``scan_out``, through the slice copies for top chains 0 to 7, and fails at the first
flop that is not where the report puts it.

Sizes and margins
-----------------

Cells. The plan's estimates were set before any RTL. The slice figures come from the
ORFS synthesis of the slice (standard cells only, before scan insertion and taps).
The top's figure comes from the ORFS synthesis of the top, in which the four slices
are black boxes, so it counts the top's own logic only.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
   * - ``rop_slice``, ``COMBINE_ENTRIES`` 64
     - about 25,000
     - 40,332
   * - ``rop_slice``, ``COMBINE_ENTRIES`` 48
     - about 25,000
     - 34,397 (run 15), 34,400 with the RTL of the first full pass (run 21)
   * - Top's own logic
     - about 15,000
     - 43,555 (10,788 flops, 261 clock gates, run 16)
   * - Total, four slices at 48 entries and the top
     - about 115,000
     - about 180,000

The combine entries move the slice's size most, because each one carries an address
comparator, its mask and its age in flops. Going from 64 to 48 entries saved 6,206
cells, about 390 an entry. ``COMBINE_ENTRIES`` is therefore set to 48, the smallest
value the specification accepts (48 to 64). The slice is still about 37% over its
estimate at 48 entries. The rates and latencies do not depend on the entry count,
and the drain gets shorter.

The top's own logic is about three times its estimate, mostly in flops that the
estimate did not count. The west input skids and check registers hold about
4 x 3 x 200 bits, the egress hold and skid registers about 2 x 2 x 319 bits plus the
output registers, and the descriptors 1,680 bits. All of them are needed for the 375 ps and 470 ps
port budgets and for placing the descriptors beside the logic that reads them, so we
keep the logic and correct the estimate. The total of about 180,000 cells is well
over the 115,000 of the requirements.

Corrected planned size. The unit is planned from here on at 34,400 cells a slice and
43,600 in the top's own logic, at 48 combine entries (the lowest setting), about
181,000 in all. This is a deviation from the estimate of the requirements (about
25,000 a slice, 15,000 in the top and 115,000 in all), and the README states it as
one. The slice outline and the die below are derived from the first routed slice.

Macro area of a slice, from the kit's abstracts:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_256x34
     - 8.93 x 42.0
     - 2
     - 2 x 375.1 = 750.1
   * - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - 702.2
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     - 351.1
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     - 4 x 361.2 = 1,444.6
   * - Total
     -
     - 8
     - 3,248

Slice outline. Utilisation here is standard cells with taps plus macros over the
slice's core, without fill and decap, measured on the routed slice. The first
estimate (about 3,500 um2 of cells and 3,250 um2 of macros) gave about 12,750 um2
of core. The synthesized slice was larger (see Cells above), so the layouts so far
used an outline derived from the synthesized slice in the run record "Slice
outline from the first full synthesis", 179.28 x 99.36 um with a core of 178.2 x
98.28 = 17,513 um2.

The outline is fixed at RTL freeze from the first routed slice of the frozen RTL
(run 15 in runs/runs.csv, record "First sign-off of both levels"). Its routed
database holds 6,194 um2 of standard cells with taps and 3,248 um2 of macros, 53.9%
of that core. For 53% the core must be 9,442 / 0.53 = 17,815 um2. We keep the
slice's height, which sets the rows, the lookup macro column and the M4 grid that
the top's mirrored copies share, and widen it. The outline stays on a multiple of
0.432 um in x, with the core 0.54 um inside it:

.. list-table::
   :header-rows: 1

   * - Slice
     - Outline (um)
     - Core (um)
     - Core area (um2)
     - Utilisation of run 15's cells
   * - Layouts up to run 16
     - 179.28 x 99.36
     - 178.2 x 98.28
     - 17,513
     - 53.9%
   * - From the freeze on
     - 182.304 x 99.36
     - 181.224 x 98.28
     - 17,811
     - 53.0%

Die. The die holds the west strip (25.92 um), two slices, the vertical channel
(10.8 um) and the east strip (32.4 um) from west to east, and two slices, the
horizontal channel (10.8 um) and a 2.16 um gap at the north and south edges from
south to north:

- width 25.92 + 2 x 182.304 + 10.8 + 32.4 = 433.728 um
- height 2.16 + 2 x 99.36 + 10.8 + 2.16 = 213.84 um
- area 433.728 x 213.84 = 92,748 um2 (0.0927 mm2), 2.03 times as wide as tall

Both channels stay under the 12 um limit. The strips keep their widths from the
layouts so far, where the top's own cells filled 44% of the strips and channels at
placement. The layouts up to run 17 use the earlier outline (427.68 x 213.84 um);
the flow settings and the floorplan check hold this one from run 18 on.

Pins. The west edge carries four quad ports of 194 signals, 776 pins on 182 um. The
east edge carries two write ports of 321 signals and the fill port of 179, 821 pins.
At the M4 pitch of 48 nm an edge of 182 um has about 3,790 tracks, so either edge
uses about one track in five. The AXI4-Lite port (106 signals), the perf events (12),
scan (33), clocks and resets (4) are placed on the north edge.

Descriptors. The 16 descriptors need 16 x (56 range + 24 table base + 24 bitmap base)
= 1,664 flops, plus 16 valid bits. The design review of the plan (finding R10) showed
that they do not fit at the north end of the vertical channel, which also holds
repeaters and the clock trunk. The range fields and valid bits (912 flops) therefore
sit in the west strip beside the surface check, and the table and bitmap bases
(768 flops) in the east strip beside the fill unit. The floorplan check fails the top
when any of these flops lies outside its strip.

Crossing buses. The crossbar's bus to slice 2 (180 wires) crosses slice 0, and slice
0's block bus (321 wires) crosses slice 2. The south row is the same with slices 1
and 3. A slice has 1,553 M6 tracks at the 64 nm pitch, and the top's straps take
about 150 of them (section Power grid), so the buses need about a third of the rest.
Each crossing is about 150 um of unrepeated M6 (about 50 ps, an estimate) with its
repeaters in the vertical channel.

Floorplan
---------

::

          north edge: AXI4-Lite, clocks, resets, perf, scan
   +-------+-------------+----+-------------+-------+
   |       |   slice 0   |    |   slice 2   |       |
   |       |     NW      |    |     NE      |       |
   | west  +-------------+    +-------------+  east |
   | strip |        horizontal channel      | strip |
   |       +-------------+    +-------------+       |
   |       |   slice 1   |    |   slice 3   |       |
   |       |     SW      |    |     SE      |       |
   +-------+-------------+----+-------------+-------+
      quads in         vertical channel        blocks out

The die is about twice as wide (west to east) as it is tall. The slices form a 2x2
array with channels of at most 12 um between them. The west strip holds the input
registers, the surface check with the descriptors' range fields, and the crossbar.
The east strip holds the egress, the fill unit with the descriptors' table bases,
and the two L2 macros. The AXI4-Lite slave, the counters and the drain controller sit
at the north end of the vertical channel, under the AXI4-Lite pins.

Each slice has its quad input on its west edge and its block output on its east edge,
both as M4 pins, and its miss, fence, status, event, scan, clock and reset pins on
the edge that faces the horizontal channel. The north slices are placed as drawn
and the south slices mirrored about the horizontal axis, so that edge faces the die's
centre in all four. Inside a slice the lookup macros sit in the west half, near the
quad input, and the four combine macros form a 2x2 group in the east half, near the
block output. Each macro's pin edge faces the logic that uses it.

The slices route on M1 to M5 and the top on M1 to M7, with M8 and M9 for power. The
buses that cross the other column run over the slices on M6, with repeaters in the
vertical channel.

Power grid
----------

In a slice, M1 and M2 carry the follow-pins and M5 the straps, with M4 to M5
connections over the M4 supply bars of each SRAM. The slice's supply pins are its M5
straps, 34 of each rail, 0.12 um wide and 5.4 um apart.

At the top, M9 and M8 spread the current from the bumps over the die, and M7 and M6
take it down to the slices' M5 straps and to the M5 straps of the top's own rows.
M8 and M9 carry nothing else and can be wide and dense, while the M6 straps stay
narrow and sparse because M6 carries the crossing buses. The grid is placed by
query from the slices' positions and their LEF pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing in a pair (um)
     - Pitch (um)
     - Placement
   * - M9
     - 2.0
     - 0.4
     - 10.8
     - VDD straps over x = 5.08 um and VSS straps over x = 24.68 um, so that every
       assumed bump column lands on a strap of its own rail
   * - M8
     - 2.0
     - 0.4
     - 5.5
     - one pair centred on the horizontal channel, which puts a pair within 0.07 um
       of the middle of both slice rows
   * - M7 over a slice
     - 0.544
     - 0.072
     - 5.4
     - each pair centred over one of the slice's M5 strap pairs, 0.21 um from each
       strap
   * - M7 elsewhere
     - 0.544
     - 0.224
     - 10.8
     - one pair centred in the vertical channel
   * - M6
     - 0.288
     - 0.072
     - 10.8
     - pairs set 5.4 um off the south row's middle, and two more pairs across every
       slice row's middle (0.18 and 0.54 um from it)
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - top's rows only, cut over the slices
   * - M1, M2
     - 0.018
     -
     - 0.54
     - follow-pins

The V6 cuts are placed at a pitch of 0.34 by 0.08 um and the V8 cuts at 0.114 um,
because pdngen's own arrays break the kit's cut spacing there.

The static IR drop limit of 3% a rail is shared between the levels because their drops
add. A slice is allowed 1% and the top 2%. Each SRAM is taken at 2.5 mW, 20 mW for the
eight macros of a slice. The top's grid carries the current of all 34 macros, 85 mW.

A slice is fed over its M5 straps. The top's drop is judged from bumps on the M9
straps, because a grid fed over all of its top straps shows almost no drop. No bump
map is given, so we assume VDD and VSS bump columns alternating every 21.6 um along
x, in rows 50 um apart, which gives each rail a bump about every 43 by 50 um. A
16 um pad feeds its strap at three points 6 um apart.

Sizing the top grid
~~~~~~~~~~~~~~~~~~~

The currents come from sign-off's power run on the routed top of run 20 (TT, 0.7 V).
A slice takes 56.5 mW, so it draws 80.7 mA from each rail. Each L2 macro takes
5.5 mW with its SRAM allowance and the top's own cells 27.9 mW, so the top's grid
carries 378 mA a rail in all. The limit of 2% is 14 mV.

The static solver draws a hardened block's current at the middle of each of its
supply pins, and ties these points together inside the block. For a slice, that
means 34 points a rail on the slice's middle row, about 2.4 mA each. Sign-off judges
the top this way, so the top grid must deliver every slice's current at its middle
row. In run 20 the nearest M6 pairs crossed the south slices 4.1 and 6.7 um from it.
At 0.463 ohm a square, an M5 strap has 3.86 ohm per um, so each strap had 9.8 ohm
of M5 in front of it, and the M5 alone cost about 23 mV.

We found the drop of each segment by feeding the net over every strap of one layer
in turn. The difference between two such runs is the drop in the layer above and
its vias. The estimate uses OpenROAD's analyze_power_grid with sign-off's sheet and
cut resistances, instance power and bump points, and gives exactly sign-off's 8.64%
and 8.02% on the routed top of run 20. The new grid was built by pdngen on a copy of
that database. The figures are for ``u_slice3``, the worst slice in run 20, in mV.

.. list-table::
   :header-rows: 1

   * - Segment
     - Run 20, VDD
     - Run 20, VSS
     - New, VDD
     - New, VSS
   * - M9 from the bump points
     - 14.2
     - 11.2
     - 5.1
     - 5.4
   * - V8 and M8
     - 0.4
     - 0.2
     - 0.3
     - 0.5
   * - V7 and M7 over the slice
     - 8.1
     - 6.9
     - 0.4
     - 0.5
   * - V6 and M6 over the slice
     - 13.6
     - 14.2
     - 1.7
     - 1.8
   * - V5 and the slice's M5 to the middle row
     - 24.2
     - 23.3
     - 1.4
     - 1.4
   * - ``u_slice3`` from the bumps
     - 60.5 (8.64%)
     - 55.8 (7.97%)
     - 8.9 (1.27%)
     - 9.7 (1.39%)
   * - Worst instance on the die
     - 60.5 (8.64%), ``u_slice3``
     - 56.1 (8.02%), ``u_slice1``
     - 12.1 (1.72%), L2 macro ``u_line_high``
     - 11.2 (1.59%), a clock buffer in the vertical channel

Sign-off's own ir check on the same database read 1.65% on VDD (11.5 mV at the L2
macro ``u_line_high``) and 1.51% on VSS (10.6 mV at the same clock buffer), with the
slices at 1.30% and 1.34%.

Each segment was sized as follows.

- The two extra M6 pairs on a slice's middle row put a crossing of each rail 0.18 um
  and another 0.54 um from every pin's middle. That is 0.7 and 2.1 ohm of M5, against
  15.9 and 25.8 ohm in run 20.
- The M7 pairs over the slices follow the slice's M5 pairs at 5.4 um, so a strap's
  current climbs to M7 through a via stack and runs only 0.21 um along M6. On each
  rail the two middle M6 straps cross 34 M7 straps, 68 crossings of 6 V6 cuts each
  (1.37 ohm), about 0.02 ohm together, or 1.6 mV at 80.7 mA. Run 20 had one M7 pair
  every 21.6 um, which made the current run up to 10.8 um along 0.288 um of M6.
- An M8 pair crosses each middle row within 1.3 um, so M7 carries the current only
  that far. In run 20 the nearest M8 of a rail was 3.6 to 7.7 um away.
- From the bumps to the middle rows the current runs 14 um and 24 um in y and up to
  22 um in x. M9 at 2.0 um every 10.8 um gives each rail 19% of the layer in y
  (2.2 ohm a square), and M8 at 2.0 um every 5.5 um gives it 36% in x (1.1 ohm a
  square), against 7.4% on both in run 20. The east strip has no VDD bump of its
  own (the last VDD column is at x = 393.88 um), and its VDD comes in along M8, so
  the M8 density sets the drop at the L2 macros.

Neither level's analysis sees the drop along a slice's M5 straps between the top's
M6 crossings, because the slice is fed over its whole straps and the top draws the
slice's current at their middles. A strap carries about 24 uA per um, so with M6
pairs every 10.8 um the drop midway between two crossings is about 1.4 mV
(24 uA/um x 3.86 ohm/um x 10.8 um x 10.8 um / 8). This is why the M6 pitch over the
slices is not widened.

In earlier variants (run record "Top power grid sized from the drop of each
segment"), M8 at 11 um left the L2 macros at 2.50%, and M9 at 5.4 um as well as M8
at 5.5 um gave 1.64% on VDD and 1.44% on VSS. We keep M9 at 10.8 um, which
leaves about 0.3% of margin on VDD.

The straps leave the crossing buses room on M6. A slice is 99.36 um tall, so it has
1,553 M6 tracks at 64 nm. A track is lost where a 32 nm wire would come within 72 nm
of a strap. The counts below are over a slice's vertical middle line for M6 and its
middle row for M7, taken from run 20's routed top.

.. list-table::
   :header-rows: 1

   * - Over a slice
     - Tracks
     - Taken by run 20's straps
     - Taken by the new straps
     - Nets of run 20 crossing the slice's middle
   * - M6
     - 1,553
     - 119 to 121
     - 140 to 151
     - 156 to 215
   * - M7
     - 2,849
     - 176 to 194
     - 709 to 710
     - 68 to 343

The design review checked about 500 crossing wires against about 1,090 usable M6
tracks over a slice. With the new straps a slice keeps 1,402 M6 tracks, or about
1,050 with the platform's reserve of a quarter, which the top sets to zero on M6 and
M7 at global route. M7 gives up a quarter of its tracks over the slices and keeps more
than 2,100, six times the 343 nets that crossed the busiest slice in run 20.

A global route of run 20's database after the clock tree, with the grid replaced
and the flow's own settings, confirms this. It ended with 71 gcells over capacity
(M6 26, M4 19, M5 10), against 100 (M6 57) for run 20's grid.

Clock structure
---------------

``core_clk`` and ``ctrl_clk`` enter at the north edge over the vertical channel. The
core tree runs a trunk down the vertical channel and a branch along the horizontal
channel to the west and east strips. The branch also feeds the slices' clock pins,
which sit on the slice edge facing that channel. The top's tree is balanced against
the insertion delay inside the slices. The ``ctrl_clk`` tree is small and sits at the
north end of the channel, delayed to the core tree as described under Clocking.

In the flow, the SRAMs' clock pins are taken off the net before the tree is built,
because the tree builder would otherwise give them a branch of their own and clock
them well ahead of their flops. After the tree each SRAM gets a BUFx12 of its own,
fed from the level of the register tree nearest its leaf. At the top, each register
group (the flops behind one gate, the flops of one ungated leaf, or a slice's clock
pin with the mean clock latency of the slice's port registers, which is written
beside the slice's Liberty view) is then delayed ahead of its gate
or leaf to the latest group's mean, and ``ctrl_clk`` is delayed at its root until its
crossing registers sit at the middle of the ``core_clk`` arrivals at theirs.

Clock wires are estimated at 0.0193 kohm and 0.235 fF a micron while the tree is
built, at both levels. The global router does not hold the lower levels of the
tree to the clock layers (M4 and M5 in the slice, M4 to M7 at the top). In the
slice's global route of run 48 the nets named ``leaf``, into and out of the leaf
buffers, had 76% of their guides on M1 to M3 (the signal nets 73%), and the net
that feeds the translation LRU's leaf buffer ran 22 um on M3. The routed wires are
also longer than the placement estimate's Steiner trees. With M5's own values
(0.0193 and 0.172) the slice's clocks came out 22 ps later at the median at global
route than the tree had built them, up to 143 ps at the translation LRU leaf, and
the top's 58 ps later at the median. We fitted the capacitance on the trees of
run 48 (slice) and run 49 (top) with global-route parasitics: 0.235 fF/um put the
median difference within 5 ps at both levels, and one pin in ten still differs by
more than 16 ps in the slice and 37 ps at the top, which the hold repair at global
route must take up. Moving the top's clock layers to M5 to M7 made its clocks later
(81 ps at the median), since those nets then crossed the slices on the layers that
the crossing buses crowd.

In the slice, the combine buffer's clock gates are rebuilt after the tree, because
the tree builder clocks each gate about 90 ps ahead of its flops and its enable
loses that time. The buffers under a gate are removed, a gate of up to 16 flops
drives them itself as an ICGx4 SLVT, a larger one drives BUFx12 cells of up to 17
flops as an ICGx5 SLVT, and BUFx12 cells above the gate bring its flops back to
their old arrival. The top's synthesis, placement, clock tree and routing read the
slice's views written after the slice's tree, so that they run beside the slice's
routing and post-route ECO. The top's final report, its GDS, its sign-off and the flat timing read the
views of the routed slice. The top's tree is therefore balanced to the slice's
latency as the tree-stage views give it, which is the cost of this order: the
tree-stage views' setup and hold at the slice's input pins differed from the routed
slice's by 41 to 46 ps at the median at SS (run 48).

Insertion delay. Each register pair loses 5% of the launch clock's path and 5% of
the capture clock's path beyond their common point to the derates, so the longer
the uncommon part of the tree, the more of the period goes to on-chip variation.
Between a slice and the top, or between two slices, the common part ends near the
``core_clk`` port. With the top's register groups at about 850 ps at SS, a path
there loses about 0.05 x 2 x 850 = 85 ps, 9% of the period. We budget 45 ps, which
allows about 450 ps of uncommon insertion:

.. list-table::
   :header-rows: 1

   * - Part of the tree (SS, tree stage)
     - Budget
     - Measured
   * - Slice tree, clock pin to flops (gate, three BUFx12 levels, leaf wire)
     - 250 ps
     - about 330 to 390 ps (run 23), with five delay buffers (125 ps) that match
       the ungated leaves to the gated ones (run 19)
   * - Top trunk, ``core_clk`` port to the slices' pins
     - 200 ps
     - 481 ps (run 20)
   * - Top register groups
     - 450 ps
     - 850 ps (run 24, 343 groups); 964 ps (run 56, 344 groups); in run 55, 274 ps
       at FF went to 20 BUFx12 that the tree builder puts ahead of the register
       tree to match the slices' Liberty insertion delay; 716.4 ps at the top's flops (run 63, 345 groups), with 111 of the tree
       builder's delay buffers taken out until the latest group met the slices'
       port registers (runs/closure_ninth.rst)

The trees of runs 20, 23 and 24 are up to twice the budget. The top's flops follow the
slices' own insertion, so the slice tree is the first to shorten: its delay
buffers go away if the gated branches are built to the ungated leaves' depth rather
than the reverse. This has not been built yet. Note that at global route the
trees came out later again than their estimates, by up to 135 ps at the top and up
to 304 ps at the lookup SRAMs of the slice (run 24 and run 23, clock arrivals
against the tree stage's).

The project's own sign-off scripts measure as follows. The skew between the clocks is
taken for each register pair joined by a path between ``core_clk`` and ``ctrl_clk``,
midway between the setup and hold views, and the worst absolute value at SS and FF
counts (limit 30 ps). The SLVT share counts standard cells only, without taps, fill,
decap and macros (limit 35%). Utilisation is standard cells with taps plus macros
over the core, without fill and decap. The slice's views are written with
``scan_en`` free and a clock source latency of 0, and "typical" is the platform's TT
libraries.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Period
     - 938 ps ``core_clk``, 1,876 ps ``ctrl_clk``, 10 ns in ``shift``
   * - Uncertainty
     - 28 ps setup, 8 ps hold, plus 5% OCV
   * - Skew between ``core_clk`` and ``ctrl_clk`` registers
     - at most 30 ps at SS and FF
   * - Reset inputs
     - 50% of their clock's period outside, registered at entry
   * - West ports
     - 375 ps in and out
   * - East write and fill ports
     - 470 ps in and out
   * - AXI4-Lite
     - 845 ps in and out
   * - Full drain
     - 189 cycles to the last beat (testbench run ``test=drain``), completion
       about 262 cycles (estimate, set by the walks), limit 300
   * - SRAM read
     - 240 ps clock to output (estimate from the typical view), 50 ps setup
   * - Cells
     - about 25,000 a slice and 15,000 in the top's own logic (first estimate),
       corrected to 34,400 a slice at 48 entries and 43,600 in the top's own logic
       (ORFS synthesis of each level), a deviation from the estimate
   * - SLVT
     - at most 35% of cells at each level
   * - Static IR drop
     - 1% in the slice, 2% at the top
   * - Trial placement
     - worst slack at SS, with scan flops, clock gates, OCV and uncertainty, no
       worse than -47 ps (5% of the period)
