Top placement after the RTL timing changes
==========================================

This run placed ``rop_write`` at commit 1567f29, which split the surface check over
two cycles, took the fence stop off the crossbar's data loads, gave each egress
input its own register with a one-hot output select, captured AXI4-Lite accesses in
the core domain before decoding them and pipelined the fill address. The slices came
from the views of the placed 48-entry slice, in the same 427.68 x 213.84 um die at a
target density of 0.8. The commands were the flow's own stages (synthesis,
floorplan, place) in a separate build folder, with 8 threads.

The flow leaves ``scan_en`` free, so its repair sees paths from the ``scan_en`` port
into the slices' scan enables at the functional period, which sign-off does not time
in functional mode. We read the placed database again with ``scan_en`` held low
(scripts/worst_paths.tcl), which is how sign-off times the functional mode:

.. code-block:: text

   43219 4.13E+04 cells                          (synth_stat.txt)
   flow: -179.5 setup, -10.8 hold                (scan_en free, worst at u_slice0/scan_en)
   tns max -260.68
   wns max -31.34
   worst slack min -10.75
   check_floorplan: PASS (SLVT 1.2% of 45200 cells, 10769 scan flops)

.. list-table::
   :header-rows: 1

   * - 
     - Run 5 (commit 39cfb65)
     - Run 8 (commit 1567f29)
   * - Worst setup slack, functional, SS
     - -248.7 ps
     - -31.3 ps
   * - Total negative slack
     - -75.8 ns
     - -0.26 ns
   * - Worst hold slack, ideal clocks
     - +0.9 ps
     - -10.8 ps
   * - Cells after synthesis
     - 40,354
     - 43,219

The placement target of -47 ps is met. The remaining failing paths are local:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Logic levels
   * - ``u_west.g_port[0].held_valid``
     - ``u_crossbar.g_slice[3].out_word``
     - -31.3
     - 12
   * - ``u_west.g_port[2].held_slice[1]``
     - ``u_west.g_port[3].ready``, ``skid_valid``
     - -21.4
     - 16
   * - ``u_regfile.captured_addr[5]``
     - ``u_regfile.access_rdata``
     - -16.5
     - 16

The first is the crossbar's grant into its data registers, which sit in the
vertical channel for slices 2 and 3, 200 um from the west strip. The second is the
west ready chain through the crossbar arbitration. The third is the register read
multiplexer, now wholly inside the core domain. Hold is left to the clock tree stage.
This run did not write the slice's views again and did not reach the clock tree.
