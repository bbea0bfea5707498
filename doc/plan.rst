Edenite-ROP write unit: plan
============================

.. This file is the specification of the implementation. doc/interface.rst holds
   what is seen at the ports and registers.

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
       never sees a stale request. A translation response carries the tile-table
       entry, mapped in bit 20 and the PFN in bits 19:0. A residency response
       carries the 64-bit bitmap line of the quad's 64 tiles. ``rsp_error`` marks a
       fill error, with no data.
   * - Blocks out
     - ``blk_valid``, ``blk_ready``, ``blk_addr`` (30), ``blk_data`` (256), ``blk_be``
       (32), ``blk_last``
     - Valid/ready, two beats a block as on the east ports. ``blk_ready`` comes from
       a flip-flop in the top and does not depend on ``blk_valid``.
   * - Fence
     - ``fence_req``, ``fence_done``
     - While ``fence_req`` is high the slice takes no quad from its queue. Once its
       pipeline is empty it closes every open entry, sends every block and walks its
       lookup macros to clear their valid bits, all once for each rise of
       ``fence_req``. ``fence_done`` rises when all of that is finished and falls in
       the cycle after ``fence_req`` falls.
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

Timing across the boundary, without contention: the top's crossbar output register
holds a quad in cycle 2, the slice's input register in cycle 3. For an eviction
selected in slice cycle 0, the slice presents the first beat in cycle 5 and the last
in cycle 6. The top's egress register and the east output register add one cycle
each, so the last beat is at the east port in cycle 8.
