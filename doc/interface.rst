Interface of rop_write
======================

This document specifies what is seen at the ports and registers of ``rop_write``,
the sparse render-target write unit. The unit takes 2x2 quads of 16 bytes on four
west ports, checks each against its surface, translates its 64 KB tile through the
surface's tile table and residency bitmap, merges it into 64-byte blocks and sends
the blocks east. It is the reference for the testbench and the reference model.

Cycles are ``core_clk`` cycles unless stated. A transfer on a valid/ready pair takes
place on a rising edge at which both are high. Every ``ready`` and ``valid`` output
comes from a flip-flop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - 1.066 GHz (0.938 ns). Clocks everything except the AXI4-Lite slave.
   * - ``ctrl_clk``
     - 533 MHz, ``core_clk`` divided by two outside the unit. Every rising edge of
       ``ctrl_clk`` coincides with a rising edge of ``core_clk``.
   * - ``core_rst_n``
     - Synchronous, active low, for the core domain.
   * - ``ctrl_rst_n``
     - Synchronous, active low, for the AXI4-Lite slave only.

Both resets are registered where they enter. A port goes quiet at the second rising
edge of its clock that samples its reset low: from then on ``quadN_ready``,
``wrM_valid``, ``fill_arvalid`` and ``fill_rready`` are low while ``core_rst_n`` is
low, and ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
``csr_rvalid`` are low while ``ctrl_rst_n`` is low.

Core reset. The core reset clears the combine buffers, queues, counters, the fence
state, the descriptors and all pending fills. Work in flight is lost. The memory
fabric's side of ``wr0``, ``wr1`` and ``fill`` must be reset by the same signal (the
AXI4 reset rule), so no beat or read is left half done across the reset and no read
response from before the reset arrives after it. After ``core_rst_n`` rises, the
unit clears the valid bits of its lookup caches by a walk of 256 cycles. The west
ports stay not ready until every walk has ended, at most 300 cycles after the first
rising edge that samples ``core_rst_n`` high. STATUS.INIT_BUSY is set meanwhile. A
quad offered in the first cycle after the reset ends waits for ``ready`` and is then
handled like any other. ``fill_rready`` is high from the second rising edge that
samples ``core_rst_n`` high. Software may program the descriptors during the walk
without a fence, because no quad can be in the unit then.

The AXI4-Lite slave takes no new address while the core domain is in reset, so
``csr_awready``, ``csr_wready`` and ``csr_arready`` are low then as well, at the
latest from the third rising edge of ``core_clk`` that samples ``core_rst_n`` low.
An access that the slave had taken before the core reset is passed to the register
file after the reset ends. A write that reached the register file during the reset
is lost, and so is a descriptor write that waits for a fence with HOLD when the
reset comes. Both get their B response.

Control reset. The control reset affects only the AXI4-Lite slave. The register
file, descriptors, fence state and counters belong to the core domain and keep
their values, and the datapath carries on. A register write whose B response had
not been given when the control reset was applied may or may not have taken effect.
The master must be reset with the slave. The first access after the control reset
ends is served normally.

West quad ports
---------------

There are four ports, ``quad0_`` to ``quad3_``, each taking one quad a cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``quadN_valid``
     - 1
     - in
     - A quad is offered. Once raised it is held, with its payload, until the transfer.
   * - ``quadN_ready``
     - 1
     - out
     - The port accepts a quad at this edge. Does not depend on ``quadN_valid``.
   * - ``quadN_data``
     - 128
     - in
     - Bytes 0 to 15 of the quad, byte ``i`` in bits ``8i+7:8i``.
   * - ``quadN_be``
     - 16
     - in
     - Byte enables, bit ``i`` for byte ``i``.
   * - ``quadN_addr``
     - 44
     - in
     - Virtual byte address of byte 0. Bits 3:0 are ignored.
   * - ``quadN_surface``
     - 4
     - in
     - Surface ID, selects one of 16 descriptors.

Address fields. Bits 43:16 of the address are the tile, bits 15:6 the block inside
the tile and bits 5:4 the row (quad position) inside the 64-byte block. A row holds
four dwords, dword ``d`` being bytes ``4d`` to ``4d+3``.

Surface check. A quad is in range when its surface's descriptor is valid, the tile
lies between the descriptor's first and last tile inclusive, and the tile minus the
first tile (the relative tile) is below 2^18. A quad out of range is dropped and
counted in RANGE_DROPS. A quad with no byte enable set is dropped at the same point
without being counted, even when it is also out of range. The check and the
relative tile use the descriptor in force when the quad is checked, in the cycle
after its transfer or later while its port is held. Software changes a descriptor
only while a fence with HOLD holds the unit (STATUS.FENCE_HELD set) or during the
walk after a core reset. No quad is in the unit at those times. A descriptor write
that arrives while a fence with HOLD is queued or running waits for the fence to
complete (section Remap fence).

Translation. The tile key is the surface and the relative tile. The quad is written
only when its tile's bit in the surface's residency bitmap is 1 and its tile-table
entry is mapped. Otherwise it is dropped and counted in UNMAPPED_DROPS. The physical
block address is ``{PFN, addr[15:6]}`` (30 bits, PA[35:6]).

Slice. The quad goes to slice ``s`` with ``s[0]`` the XOR of the even bits and
``s[1]`` the XOR of the odd bits of the 22-bit key ``{surface, relative tile}``.
Four consecutive tiles from a multiple of four go to four different slices. All
quads of one block go to one slice.

Aliases. Two tile keys may map to the same physical tile (the same PFN in mapped
tile-table entries) only if they go to the same slice. The rule applies to the
mappings in force between two fences, so a physical tile can move to a key of
another slice at a fence. For example, surface 0 tile 5 and surface 1 tile 4 both go
to slice 0 and may share a PFN, while surface 1 tile 5 goes to slice 1 and may not
share it with either. Quads written through two keys of one slice meet in that
slice's combine buffer, which matches on the physical block address, so they merge
and leave in slice order. Quads through keys of two slices are merged and sent
independently, so blocks of one address can then leave in either order.

Merging. A quad is whole when each of its four dwords has all four byte enables set
or none. A whole quad merges into the open block of its physical block address,
byte for byte, a later quad overwriting an earlier one. A quad that is not whole is
written through: any open block of the same address is closed first, and the quad
then leaves as a block of its own with its own byte enables. A whole quad that sets
exactly one dword of a dword pair (dwords 0-1 or 2-3 of its row) whose other dword
is already valid in the open block closes that block and opens a new one. A block
closes when all 16 dwords are valid, when its slice needs room, or at a fence.
Closed blocks of one slice leave in the order in which they closed.

Order. Each slice applies its quads in the order in which the crossbar passes them
to it, which we call slice order. A quad that a fence holds back keeps its place
ahead of the quads behind it, so slice order holds across a fence. Quads from one
port keep their port order. Quads from different ports are passed in order of
transfer only while neither port is held up. A port whose head quad waits for a
busy slice holds its later quads too, so a later quad from another port can reach a
slice first. A source that needs its quad to land after another port's quad of the
same block must wait for that quad's ``perf_merge`` before offering its own.

Outcome where writes meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads on one block from one port
     - Applied in port order.
   * - Two quads on one block from two ports
     - Both are applied, in slice order, so overlapping bytes take the value of the
       later one in slice order. That order is the order of transfer while neither
       port is held up (section Order), and is otherwise free unless the second quad
       was offered after the first one's ``perf_merge``.
   * - A quad on a block that is closing or leaving
     - The quad opens a new block, which leaves after the first.
   * - A write-through quad behind a whole quad of its block in slice order
     - The open block leaves first, then the write-through block.
   * - Two quads on one physical block through two tile keys that share a PFN
     - As for two quads on one block, provided the keys go to the same slice
       (see Aliases above). Otherwise the order of their blocks is free.

Delivery. Every quad written lands in exactly one block that leaves on the east
ports, and memory that applies the blocks in the order they leave holds the same
bytes as memory that applies the written quads in slice order. Nothing is ever
written to a tile that is not resident and mapped.

East write ports
----------------

Blocks from slices 0 and 2 leave on ``wr0``, blocks from slices 1 and 3 on ``wr1``.
Each block is two beats, rows 0-1 then rows 2-3, with the same address. The second
beat of a block is offered in the cycle after the first one's transfer. Data
bytes whose byte enable is clear carry no defined value and must be ignored.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``wrM_valid``
     - 1
     - out
     - A beat is offered, held with its payload until the transfer.
   * - ``wrM_ready``
     - 1
     - in
     - The fabric takes the beat.
   * - ``wrM_addr``
     - 30
     - out
     - Physical block address PA[35:6].
   * - ``wrM_data``
     - 256
     - out
     - Block bytes 0-31 on the first beat, 32-63 on the second.
   * - ``wrM_be``
     - 32
     - out
     - Byte enables. A merged block has four set for each valid dword. A
       write-through block has its quad's enables on its row and none elsewhere.
   * - ``wrM_last``
     - 1
     - out
     - High on the second beat.

Fill port
---------

The fill port is an AXI4 read master with one 16-byte beat a read (length 0, size 16
bytes, incrementing burst). It reads tile-table lines and residency bitmap lines.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``fill_arvalid``, ``fill_arready``
     - 1, 1
     - out, in
     - Read address handshake.
   * - ``fill_araddr``
     - 36
     - out
     - Physical byte address, 16-byte aligned.
   * - ``fill_arid``
     - 4
     - out
     - ``s`` for a residency line of slice ``s``, ``4+s`` for a tile-table line
       fetched on behalf of slice ``s``. IDs 8 to 15 are not used.
   * - ``fill_rvalid``, ``fill_rready``
     - 1, 1
     - in, out
     - Read data handshake. ``fill_rready`` is high whenever the core is out of reset.
   * - ``fill_rdata``
     - 128
     - in
     - The 16 bytes at ``fill_araddr``.
   * - ``fill_rid``
     - 4
     - in
     - ID of the read answered.
   * - ``fill_rresp``
     - 2
     - in
     - OKAY or EXOKAY installs. SLVERR or DECERR is an error.
   * - ``fill_rlast``
     - 1
     - in
     - Must be high. A beat with it low is taken as an error.

At most one read for each ID is outstanding, so at most eight in all. Responses may
return in any order. A response whose ID has no read outstanding is taken and
ignored. Two slices that miss on the same tile-table line each read it under their
own ID, so the same address can be outstanding twice.

Tile table. Entry ``t`` of a surface is the 32-bit little-endian word at
``table_base + 4t``, with bit 31 set when the tile is mapped and bits 19:0 the
physical tile number PA[35:16]. Other bits are ignored. A table line is the 16 bytes
at ``table_base + 16 * (t >> 2)``.

Residency bitmap. Bit ``t mod 8`` of the byte at ``bitmap_base + (t >> 3)`` is 1 when
tile ``t`` of the surface is resident. A bitmap read fetches the 16 bytes at
``bitmap_base + 16 * (t >> 7)`` and uses the half that holds tile ``t``.

Error responses. A response with an error installs nothing. The quad that waited for
it is dropped (unless a fence holds it, section Remap fence) and counted in
FILL_ERROR_DROPS, STATUS.FILL_ERROR is set and, if it was clear, FILL_ERROR_ADDR
keeps bits 35:4 of the failing read's address. An error that a write to
FILL_ERROR_CLEAR keeps (section Registers) leaves STATUS.FILL_ERROR set and
FILL_ERROR_ADDR holding its address.

Misses. A slice's pipeline is in order and stops on a miss. It asks for the
residency line first when it misses both. A quad is translated again after every
install and after a fence that held it, so a line replaced in between is fetched
again.

North AXI4-Lite port
--------------------

The slave runs on ``ctrl_clk`` with a 12-bit byte address and 32-bit data. AWPROT and
ARPROT are not ports. Address bits 1:0 are ignored. Write address and data are
accepted in either order. Byte strobes apply to register fields byte by byte, except
that FENCE, FILL_ERROR_CLEAR and the counters act on any write with a strobe set and
ignore a write with none. Every response is OKAY.
Addresses that hold no register read as zero and ignore writes. A write is in effect
in the core domain before its B response, and a descriptor write can wait there for
a fence with HOLD (section Remap fence). The slave serves one access at a time, so a
write can wait after its AW and W transfers while a read is served or the B response
of the write before it waits. A read returns the value at a core cycle
after the AR transfer and before the R response.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - VERSION
     - RO
     - 0x00010000
     - Bits 31:16 major, 15:0 minor.
   * - 0x004
     - STATUS
     - RO
     - 0
     - 0 INIT_BUSY (set from the end of a core reset until the west ports open, apart
       from a hold, and 0 while the core is in reset), 1 FENCE_BUSY
       (a fence is running or queued), 2 FENCE_HELD (a fence with HOLD has completed
       and waits for RELEASE), 3 FENCE_QUEUED (a START waits to begin), 4 FILL_ERROR
       (sticky).
   * - 0x008
     - FENCE
     - WO, reads as zero
     - 
     - 0 START, 1 HOLD (with START), 2 RELEASE.
   * - 0x00C
     - FILL_ERROR_ADDR
     - RO
     - 0
     - Bits 35:4 of the first failing fill address since the last clear.
   * - 0x010
     - FILL_ERROR_CLEAR
     - WO, reads as zero
     - 
     - A write clears STATUS.FILL_ERROR and FILL_ERROR_ADDR.
   * - 0x014
     - FENCE_COUNT
     - RO
     - 0
     - Fences completed, wrapping.
   * - 0x020
     - RANGE_DROPS
     - RW
     - 0
     - Quads dropped out of range. A write clears it.
   * - 0x024
     - UNMAPPED_DROPS
     - RW
     - 0
     - Quads dropped on a non-resident or unmapped tile. A write clears it.
   * - 0x028
     - FILL_ERROR_DROPS
     - RW
     - 0
     - Quads dropped on a fill error. A write clears it.
   * - 0x02C
     - BLOCKS_WRITTEN
     - RW
     - 0
     - Blocks whose last beat has left on ``wr0`` or ``wr1``. A write clears it.
   * - 0x100 + 16s
     - SURF_FIRST[s]
     - RW
     - 0
     - 31 VALID, 27:0 first tile (address bits 43:16).
   * - 0x104 + 16s
     - SURF_LAST[s]
     - RW
     - 0
     - 27:0 last tile.
   * - 0x108 + 16s
     - SURF_TABLE[s]
     - RW
     - 0
     - 23:0 tile-table base, PA[35:12].
   * - 0x10C + 16s
     - SURF_BITMAP[s]
     - RW
     - 0
     - 23:0 residency bitmap base, PA[35:12].

Counters are 32 bits and wrap. Unused bits read as zero. A count, and a fill error in
STATUS.FILL_ERROR and FILL_ERROR_ADDR, is in the register within 20 cycles of its
event. A write that clears a counter, or FILL_ERROR_CLEAR, clears a block whose last
beat, or a fill error whose R beat, is transferred at or before the later of the
write's AW and W transfers, and keeps one transferred from the cycle in which its
BVALID rises. One transferred in between can be cleared or kept.

Remap fence
-----------

Software updates tile tables and bitmaps in memory and then writes FENCE.START. The
fence starts before the START write's BVALID rises, or within 4 cycles of the
completion of the fence before it if that is later. The unit
stops passing quads to the slices and lets every quad already past a slice's input
queue finish under the cached mapping. It then closes and sends every open block,
clears all lookup caches and waits until no fill is outstanding. Quads held in the
input queues and at the west ports go on under the new mapping once the fence has
completed. After a fence completes, no block holds a quad translated under the old
mapping and no such block is still to leave.

West ports keep accepting quads until the queues and west registers are full, so
``quadN_ready`` may stay high for a few cycles after the fence starts. A START
written while a fence runs is queued and runs after it (at most one is queued).

A quad that waits for a fill when the fence starts does not finish. Its slice holds
it as if it were still queued, ahead of the quads queued behind it, and translates it
again after the fence under the new mapping. It will usually miss then and fetch its
line once more. The same holds for a quad that misses while the fence runs, and such
a quad raises no fill. The read of a quad that missed before the start can still be
presented after it. The response to that quad's fill installs nothing, even when its
read is presented after the start. If it is an error, no quad is dropped or counted
in FILL_ERROR_DROPS, but STATUS.FILL_ERROR and FILL_ERROR_ADDR record it as for any
other error. Whether an error response drops its quad is free when its R transfer is
between 4 cycles before the later of the START write's AW and W transfers and the
cycle before its BVALID rises.

Fence with HOLD. A START with HOLD first closes the west ports. Every
``quadN_ready`` is low from the second ``core_clk`` cycle in which the START write's
BVALID is high, and the fence waits until every quad accepted before that has been
written into a combine buffer or dropped. That
includes quads in the west registers, the crossbar, the input queues and the slices,
and a quad that waits for a fill. They are handled under the descriptors and cached
mappings in force, exactly as if no fence were running. Only
then does the fence go on as above. When it completes, STATUS.FENCE_HELD is set and
the west ports stay closed until software writes RELEASE. No quad is in the unit
during the hold, and this is when software changes tables, bitmaps and descriptors.

A descriptor write (SURF_FIRST, SURF_LAST, SURF_TABLE or SURF_BITMAP) that reaches
the unit while a fence with HOLD is queued or running, from the START's W transfer
to the fence's completion, is applied only when that fence completes, and its B
response follows the write. The
slave serves no other access while the write waits, so a read of STATUS issued
behind it waits too. Writes to other registers, and every write while no fence with
HOLD runs, are applied at once.

A second START written while one is queued merges with it, and their HOLD bits are
ORed. A fence begins only once the previous one has fully ended, so a START written
just as a fence completes can show FENCE_QUEUED. A START written
while a completed fence is held begins a new fence at once. The hold still ends only
with RELEASE, so the west ports stay closed through the new fence. A write with both
START and RELEASE releases the held fence first and then starts the new one. RELEASE
with no held fence has no effect. A START written during the walk after a core reset
begins a fence that completes after the walk, and the west ports can then open up to
256 cycles later than the 300-cycle limit of a plain reset.

Without back-pressure on the east ports, a fence without HOLD completes, and the last
beat of its drain leaves, within 300 cycles of its start with every slice's combine
buffer full. A fill outstanding at the start does not lengthen the drain, but the
fence waits for its response, so the bound needs every such response to arrive within
290 cycles of the start. For a fence with HOLD the bound counts from the cycle in
which the last quad accepted before the west ports closed is written or dropped.

Performance events
------------------

Each bit is high for one cycle for each event, at a fixed distance from it, so the
testbench can time the unit from its ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Event
     - Timing
   * - ``perf_merge[s]``
     - A quad written into slice ``s``'s combine buffer (merged or opening a block).
     - Two cycles after the combine SRAM write cycle.
   * - ``perf_drop[s]``
     - A quad dropped in slice ``s`` (not resident, unmapped or fill error).
       Range drops are not reported here.
     - Two cycles after the drop.
   * - ``perf_evict[s]``
     - Slice ``s`` selects a closed block to send.
     - Two cycles after the selection cycle.

Latency
-------

Cycle 0 of a quad is the cycle after its transfer, when it is in the west input
register. Without contention, a hit quad is written into the combine SRAM in cycle
8, so ``perf_merge`` rises in cycle 10, and a quad on a tile that is not resident or
not mapped is dropped in cycle 6 (``perf_drop`` in cycle 8). The bound is cycle 11
for the write. Cycle 0 of an
eviction is its selection cycle; without contention the first beat is at the east
port in cycle 7 and the last in cycle 8. The bound is cycle 9.

"Without contention" means that no quad or miss is ahead of the quad in its slice,
that the block has no bank conflict, that the east port is free and that the other
slice of the pair is not sending.

Throughput
----------

When the four ports' quads go to four different slices and every block is fully
covered, the unit takes four quads and sends one block a cycle.

Scan and test
-------------

``scan_en`` selects shift in every scan flip-flop and enables every clock gate.
``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 chains: bits ``2s`` and ``2s+1`` for
slice ``s``, 8 to 14 in the top's core domain and 15 in its control domain. A chain
never mixes clock domains. In functional mode ``scan_en`` is 0.
