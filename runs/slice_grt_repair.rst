Repair of slew at the slice's global route
==========================================

Run 18 was the slice's global-route step alone, from run 17's tree (the earlier
outline, 179.28 x 99.36 um), with the step's new repair: repair_design with
global-route parasitics, then legalisation and an incremental route of the changed
nets with congestion allowed, as in the first route (flow/scripts/slice_grt.tcl,
setting ROP_GRT_REPAIR_DESIGN). It ran at 6 threads in a build folder of its own
and took 20 minutes, of which 3 minutes 50 s were the repair.

.. code-block:: text

   [INFO RSZ-0034] Found 139 slew violations.
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 256 buffers in 139 nets.
   global_route -end_incremental -allow_congestion ...
   [WARNING GRT-0115] Global routing finished with congestion.
   Total          1619019        610576           37.71%             2 /  0 / 10

The incremental route kept the first route's overflow of 10 (M4 9, M5 1), and the
legalisation moved no cell more than 1.7 um. With global-route parasitics at SS
the step's report gives:

.. code-block:: text

   wns max -298.82          (run 15 routed and extracted: -633.5 ps at sign-off)
   tns max -81185.88
   hold (fast) -84.61       u_lookup.stage4_data[105] to u_lookup.quad_data[105]

The worst setup path runs from u_queue.head[0] through the lookup stage to
u_lookup.stage4_bit_high[4]. Its launch clock crosses the leaf net
clknet_3_2__leaf_core_clk_regs with 82 ps of wire delay and 254 ps of slew at the
next buffer: the tree was built for wires on M5 (pre_cts.tcl), and the global router
takes the clock nets on any layer from M2 up. The launching flop, an SDFHx1, then
drives 20.8 fF with 277 ps of slew. Both are left to timing repair and to a clock
routing that matches the tree's estimate, which this run does not add.

A second run from the same tree added ``set_routing_layers -signal M2-M5 -clock
M4-M5`` ahead of the global route. Its congestion table, repair and slack were the
same as the first run's to the last figure, so the command, as this flow calls it,
does not move the clock nets, and it was not kept.

This is the step that the full pass of runs 19 and 20 uses for the slice. The top's
own global-route step shares the script without the setting, so the top does not
repair at global route.
