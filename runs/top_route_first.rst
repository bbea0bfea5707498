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
