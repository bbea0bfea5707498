Design review of the plan
=========================

The table lists the findings of the review of the plan, each with the case that made
it fail, the fix now in the specification and the run that covers it. A run that
does not exist yet is marked open. Bench results are from the twelve runs of the
top-level testbench on the 48-entry RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Four quads fill block X and the fourth closes it in cycle 6 while the next
       quad, an overdraw of row 0, matches X in cycle 5. The overdraw merges into X
       after the eviction has read row 0, so it is lost or lands in an entry that has
       been reused. An oldest-first close and a write-through block taken by the
       allocation bypass fail in the same way.
     - An entry closed in cycle 6 is removed from the match of the quad behind. A
       write-through entry is never a bypass target. An eviction starts no earlier
       than the cycle after the entry's last SRAM write.
     - Bench run ``test=merge`` (full block then an immediate overdraw, also with
       every buffer full of partial blocks) and the model check pipeline.m. Both
       pass.
   * - R2
     - serious
     - Full-coverage quads arriving A A B B (neighbouring blocks in opposite banks) or
       A B A B (two ports on one slice) write both banks every few cycles. Four
       back-to-back eviction reads keep colliding with the writes, and a slice takes
       only 0.57 to 0.67 quads a clock.
     - The eviction works on the oldest closed block of each bank at once. It reads
       one row a cycle from the bank that the merge is not writing, into a block
       buffer for each bank, and blocks still leave in the order they closed.
     - Bench run ``test=workload``: 4000 quads and 1000 blocks per 1000 cycles in
       each of the three orders.
   * - R3
     - serious
     - A quad in slice 1 waits for a residency fill when a fence starts. If fills
       issued before the fence are dropped, the slice hangs, and the fence still
       completes with blocks of the old mapping in that slice.
     - The fence completes only when the pipelines, entries, block buffers and walks
       of all slices are done, the egress is empty and no fill is outstanding. The
       waiting quad is parked (finding S6 below): its fill installs nothing and the
       quad is looked up again after the fence.
     - Bench run ``test=fence`` (section ``fence_waiting_miss``, fills held past the
       walks) and the model check messages.m. Both pass.
   * - R4
     - serious
     - The valid bits held in the lookup SRAMs survive reset and power up random, and
       clearing them takes 256 writes to a single-port macro. A quad just after reset
       or after a short fence hits a stale line and is written to an unmapped tile.
     - A 256-cycle walk clears the lookup caches after core reset, with the west
       ports not ready meanwhile, and during each fence, whose completion waits for
       it.
     - Bench runs ``test=core_reset`` (a quad in the first cycle after the reset)
       and ``test=drops`` (cached tiles unmapped, made non-resident or moved under a
       fence). Both pass.
   * - R5
     - serious
     - A core reset alone in mid-traffic drops ``wr0_valid`` between the two beats of
       a block, and clears the fill ID table while ID 3 is outstanding, so a later
       read with ID 3 takes the old response.
     - The fabric's side of the east write and fill ports is reset by ``core_rst_n``
       as well, following the AXI4 reset rule. The testbench's fabric model resets
       with it.
     - Bench run ``test=core_reset`` (reset mid-traffic with fills outstanding and a
       block half sent, the fabric model reset with it). Passes.
   * - R6
     - serious
     - A control reset alone in mid-traffic returns the descriptors to their reset
       values. Quads are dropped or checked against nothing, fills use a table base
       of 0, and the fence status reads idle in the middle of a fence.
     - The register file, the fence state and the counters are in the core domain.
       ``ctrl_rst_n`` resets only the AXI4-Lite slave.
     - Bench run ``test=ctrl_reset`` (mid-traffic and mid-fence, then an access in
       the first cycle after it). Passes.
   * - R7
     - serious
     - A fill response with an error either installs meaningless bits, so that a
       non-resident tile looks resident, or installs nothing and leaves the quad
       missing forever.
     - An error installs nothing. The waiting quad is dropped and counted as a fill
       error, and a sticky status register keeps the failing address.
     - Bench run ``test=miss`` (SLVERR and DECERR on residency and table fills).
       Passes.
   * - R8
     - serious
     - Ports that go quiet in the first cycle of reset need a path from the reset pin
       to the output. The reset budget of 469 ps, the output budget of 470 ps and the
       28 ps uncertainty make 967 ps against a period of 938 ps.
     - Resets are registered at entry and every ready and valid output comes from a
       flop, so a port goes quiet at the second edge that samples its reset low.
     - The reset monitor in every bench run passes. Timing of the reset paths
       after routing is open.
   * - R9
     - serious
     - ``ctrl_clk`` registers under their pins are clocked about 150 to 200 ps before
       the core registers behind a tree balanced to the slices. Each bit from control
       to core then needs about 150 ps of hold buffering, about 10,000 cells over 900
       bits.
     - The register file moves into the core domain. The ``ctrl_clk`` tree is delayed
       at its root to the core tree's insertion at the register file, and the skew
       between the clocks stays within 30 ps at SS and FF.
     - After the top's tree, with placement parasitics, the skew between the clocks
       at the crossing registers was 41.9 ps at SS and 17.5 ps at FF in run 16, and
       26.1 and 9.6 ps in run 20. The flat timing run on the routed top of run 20
       reads 71.4 ps at SS and 53.9 ps at FF, over the limit (open): the root delay
       is to be set again on the routed top.
   * - R10
     - serious
     - About 1,700 descriptor flops need about 620 um2 at the north end of the
       vertical channel, which has about 680 um2 of rows and also holds repeaters
       and the clock trunk. The 896 range bits would also cross slice 0 to reach the
       west strip.
     - The range fields sit in the west strip beside the surface check and the table
       bases in the east strip beside the fill unit. Only the AXI4-Lite slave, the
       counters and the drain controller stay at the head of the channel.
     - Placement of ``rop_write`` (runs/top_place_rtl2.rst). The floorplan check
       holds every range flop to the west strip and every base flop to the east
       strip. On the routed top of run 20 it finds 861 of the 912 range flops and all
       768 base flops in the channels, because the placement has no region for them.
       Fences of 30 um in the strips kept all 912 and 768 flops there in run 25,
       but its global route ended 49,757 gcells over in the strips (229 without
       them), so the fences are not in the flow. Open.
   * - R11
     - moderate
     - With the buffer full when a fence starts, each quad past the crossbar can open
       a new block. With input queues of depth Q the drain takes about 287 + 4Q
       cycles, over 300 already for Q of 4.
     - Quads still in the input queues wait until the fence completes and are then
       translated under the new mapping, which keeps the drain at about 287 cycles.
     - Bench run ``test=drain``: 189 cycles at 48 entries, also with quads arriving
       during the fence.
   * - R12
     - moderate
     - With all 64 entries holding partial blocks, the first quad of a new block waits
       four cycles for an eviction and is written in cycle 12, past the bound of 11.
     - When a bank has fewer than two free entries, its oldest open entry is closed
       early.
     - Bench run ``test=latency`` with every buffer full of partial blocks: the
       write is still in cycle 7.
   * - R13
     - moderate
     - When both slices of a pair close a block together, the one that loses the
       east port delivers its last beat in cycle 10, and a hit behind a miss waits
       for the miss. The bounds do not say whether they apply in these cases.
     - "Without contention" is defined. The quad has no quad or miss ahead of it in
       its slice, the block has no bank conflict, the east port is free and the
       pair's other slice is not sending.
     - The interface specification's definition of "without contention" (section
       Latency). The latency run prints its conditions with its figures.

Second review
-------------

A second review of the plan worked six more cases through it. Each held for the plan
as written. Findings S2, S4 and S5 were already handled by the specification, and
the testbench now has a directed section for each. The sections run inside the
twelve regular bench runs and can also be run alone with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Software starts a fence with HOLD while slice 0's input queue holds a quad
       for surface 3. The quad waits out the fence and then runs during the hold,
       so it installs the old translation in the slice and the L2 just before
       software writes the new base. A quad already range-checked against the old
       descriptor can also be translated with a new, smaller table and read past
       its end.
     - A START with HOLD first closes the west ports and lets every accepted quad
       finish under the old descriptors and mappings. Only then does the ordinary
       fence run, so the unit is empty during the hold. Descriptor writes wait
       while a HOLD fence is queued or running.
     - Bench run ``test=fence``, section ``hold_fence_drains_first``, and the model
       check messages.m. Both pass. The queued case is
       ``hold_descriptor_behind_queued_start``.
   * - S2
     - serious
     - A stale residency bit of 1 is cached while software zeroes the tile's table
       entry. The translation misses and reads 0, and with the residency bit as the
       only drop test the quad is written to physical tile 0.
     - Already handled. Bit 31 of a table entry is its mapped bit, and a quad is
       written only when both the residency bit and the mapped bit are 1.
     - Bench run ``test=drops``, section ``stale_residency_bit``. Passes.
   * - S3
     - serious
     - Two tile keys that hash to slices 0 and 1 map to one physical tile. A partial
       quad of block B waits in slice 0 while a full block B through the other key
       leaves from slice 1, and the older partial block overwrites it later.
     - The interface specification gives the slice hash and requires that all keys
       mapped to one physical tile between two fences have the same hash.
     - Bench run ``test=order``, section ``alias_same_slice`` (a legal alias). The
       testbench's alias check fails on an illegal alias (``+test=alias_illegal``,
       run by hand).
   * - S4
     - moderate
     - One-quad blocks at full rate take entries faster than eviction frees them,
       and with the east ports stalled no entry is freed at all. Without a stall
       the next allocation overwrites a live entry.
     - Already handled. A queue head is issued only while free entries outnumber
       the quads that may still allocate, so new blocks wait in the queue.
     - Bench run ``test=merge``, section ``one_quad_blocks``, also with both east
       ports stopped for 600 cycles. Passes.
   * - S5
     - serious
     - ``core_rst_n`` is asserted alone. The AXI4-Lite slave, reset only by
       ``ctrl_rst_n``, accepts a descriptor write and returns OKAY while the
       register file is in reset, and the write is lost.
     - Already handled. The slave sees the registered core reset and accepts no
       address and issues no strobe until the reset has ended.
     - Bench run ``test=core_reset``, section ``core_reset_csr_access``. Passes.
   * - S6
     - moderate
     - A quad waits 60 cycles for a table read when the fence starts. Closes and
       walks start only after it, so the drain ends near cycle 321, and further
       misses behind it add their fill times in series.
     - The waiting quad is parked at ``fence_req``. The slice closes, evicts and
       walks at once, the response installs nothing, and the quad is looked up
       again after the fence.
     - Bench run ``test=drain``, section ``drain_fill_pending`` (a 120-cycle fill
       in every slice, last beat at 192 cycles, 444 before the fix), and
       ``test=fence``, section ``fence_waiting_miss``. Both pass.

