First clock tree and global route of the top
============================================

Run 12 took ``rop_write`` from floorplan through the clock tree and into global
routing, in a build folder of its own with 6 threads, at commit 6ecbe5e's scripts.
The slices came from the views of the placed slice (run 9), so their Liberty has no
clock tree inside, and the top's own synthesis was that of run 10. The floorplan and
placement were redone (17 minutes) with the scan chains stitched and the south
slices moved up by 24 nm, as below.

Mirrored slices off the M4 grid
-------------------------------

The first attempt stopped in global routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice1/blk_addr[0] (rop_slice)

Mirroring the south slices about x put their M4 pins half a track (24 nm) off the
top's M4 grid. The south row now sits at y = 2.184 um, the first place above the
edge gap where the mirrored tracks meet the top's (flow/scripts/top_macros.tcl).
The horizontal channel is 10.78 um.

Clock tree
----------

With the placed views, each slice's clock pin carries the whole unbuffered clock
net of the slice (857 fF), which gave one tree stage 5.4 ns. For this run the
views' copies in the run's folder got 2 fF and a clock tree path of 0, since their
arcs take the clock as ideal. The routed slice's views do not need this.

The tree builder's own tree placed the top's flops between 430 and 648 ps at SS,
and the clock gates about 230 ps ahead of their flops. top_post_cts.tcl then delays
each register group (the flops behind one gate, the flops on one ungated leaf, or a
slice's pin) ahead of its gate or leaf to the latest group's mean, and delays
``ctrl_clk`` at its root to the core arrival at the crossing registers:

.. code-block:: text

   group balancing: 339 groups to 626.2 ps with 940 BUFx4; ctrl_clk root: 21 BUFx4
                         SS mean (least-greatest)   FF mean (least-greatest)
   slices' pins          625.0 (618.0-633.2)        319.6 (316.4-324.4)
   top flops             631.4 (611.7-750.0)        321.4 (307.9-395.5)
   L2 SRAMs              711.9 (707.0-716.7)        394.1 (390.3-397.8)
   crossing, core_clk    626.4 (618.0-633.1)        318.9 (317.3-321.6)
   crossing, ctrl_clk    621.4 (619.9-622.3)        320.6 (319.9-321.3)
   skew between the clocks at the crossing registers: 13.1 ps SS, 3.9 ps FF (limit 30)

Three things failed here and are for the closure work:

- Setup repair ended at -113 ps, TNS -27.6 ns. The worst endpoints are clock-gate
  enables (``u_egress1.g_slice[0].u_hold_gate.u_icg/ENA`` and the west ports'
  gates), whose gates are clocked ahead of their flops.
- Hold repair stopped with ``[ERROR RSZ-0060] Max buffer count reached`` after
  10,783 buffers at a 10 ps margin, with 3,768 of the misses at scan-in pins. The 5%
  derate on a 620 ps tree costs more than the skew. With the margin at 0 (as now in
  flow/rop_write/config.mk) 9,764 buffers mended 6,292 endpoints.
- The L2 SRAMs hang about 80 ps after the top's flops, from the buffer that the
  shared post_cts.tcl adds for each SRAM clock.

Global route
------------

.. code-block:: text

   pin access 976 s
   overflow 18,796 in 10,044 gcells after 5 extra iterations, 5,255 after 10
   horizontal over the slices 16,926, horizontal channel 1,457, west strip 308, vertical 53

Over a slice the only horizontal signal layer left to the top is M6. The slice's
LEF blocks M1 to M5, M8 carries power, and the top's own M6 straps at a 5.4 um pitch
take part of the rest, so the congested gcells show a capacity of 3 tracks. The
crossbar's buses to the east slices and the block buses from the west slices (about
360 and 640 signals) both need that layer. The run was stopped in the eleventh
extra iteration, so there is no routed database, DRC count, GDS, IR figure or
sign-off from it.

What follows
------------

The M6 straps over the slices are needed only to join the slices' M5 straps to M7,
so their pitch can grow, and the crossing buses can be given the horizontal tracks
that it frees. The clock-gate enables need the gates' clock arrival moved nearer
their flops (larger gate cells driving their flops with a shallow tree, or fewer
flops a gate), or the enables registered in the RTL. Both are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
   * - Setup after the tree and repair, placement parasitics (ps)
     - -113, TNS -27,601
   * - Hold after repair, margin 0 (ps)
     - 0.0, with 9,764 hold buffers
   * - Skew between core_clk and ctrl_clk at the crossing registers (ps)
     - 13.1 SS, 3.9 FF
   * - Global route overflow after 10 extra iterations
     - 5,255

Second top run: M6 for the crossing buses
-----------------------------------------

Run 14 found the cause with short global routes on run 12's tree database, without
pin access. Over a slice the router counts 4 of the 9 M6 tracks of a 0.57 um gcell as
free even with no grid and no adjustment, the platform's 25% reserve made that 3, and
the M6 strap pairs at a 5.4 um pitch left 36 of the 174 gcells across a slice with
none. About 190 nets cross the middle of each west slice on M6 (the crossbar's buses
to the east slices) and about 295 each east slice (the west slices' block buses
after their repeaters).

.. list-table::
   :header-rows: 1

   * - Variant, on run 12's tree
     - Overflow in the first pass
   * - as built
     - 63,328
   * - M6 and M7 adjustment 0
     - 16,855
   * - and M6 straps at 10.8 um
     - 10,497
   * - and M6 straps at 21.6 um
     - 8,155
   * - no grid at all
     - 6,516

The top now sets the M6 and M7 adjustment to 0 just before global routing
(flow/scripts/top_pre_grt.tcl), since neither layer holds a pin, and runs its M6
straps at 10.8 um. We kept 10.8 rather than 21.6 um for the IR drop, which is
estimated, not analysed, at about 0.4% more a rail at an assumed 3 W/mm2. The top was
then run again from the floorplan, in its own build folder with 6 threads:

.. code-block:: text

   place_repair worst slack -6.24 ps
   after the tree: setup -88 ps (u_egress1 hold gate enable), TNS -26.8 ns, 7,154 hold buffers
   skew between the clocks at the crossing registers 8.9 ps SS, 2.5 ps FF
   pin access 666 s; overflow 3,215 after 5 extra iterations, 203 after 10, 7 after 15, 0 after 19

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - Overflow after 5 / 10 extra iterations
     - 18,796 / 5,255
     - 3,215 / 203
   * - Final overflow
     - stopped in the 11th iteration
     - 0 after 19
   * - Global route time
     - over 40 minutes, unfinished
     - 36 minutes

The run was stopped in the repair that follows global routing, so there is no timing
at global route, detailed route, GDS or IR figure from it. At the fifth iteration
2,000 of the overflow came from one clock net (``clknet_0_u_l2.g_slice[0].rsp_clk``)
under a strap pair over slice 3. It cleared by the tenth iteration but needs a look
in detailed routing.
