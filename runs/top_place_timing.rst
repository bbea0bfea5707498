Top placement timing
====================

This run placed ``rop_write`` with the 48-entry slices as a hardened block (views of
the placed slice, 179.28 x 99.36 um) in a die of 427.68 x 213.84 um, at a target
density of 0.8. Timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV,
10% on the L2 macros and 28 ps of uncertainty, in functional mode with ``scan_en``
held low. Paths inside the slices are not in these figures, since the slice's
Liberty view carries only its port arcs.

.. code-block:: text

   Took 452 seconds: global_placement -density 0.8 ... -routability_driven -timing_driven
   [INFO GPL-1005] Routability final weighted congestion: 1.0692
   global place   worst slack max -404.47      tns max -1240579.75
   [INFO RSZ-0094] Found 9073 endpoints with setup violations.
   Took 207 seconds: repair_timing -repair_tns 100 -setup -skip_last_gasp -verbose
   worst slack max -186.04
   detailed place  wns max -248.66   tns max -75815.60   violating endpoints: 863
   check_floorplan: PASS (SLVT 8.2% of 45852 cells, 8945 scan flops)

The top misses the placement target of -47 ps by 200 ps. The failing endpoints,
grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints
     - Logic levels
   * - ``u_egress0.g_slice[0].hold_full``
     - ``u_egress0.egress_beat``
     - -248.7
     - 318
     - 14 to 16
   * - ``u_drain.crossbar_stop``
     - ``u_crossbar.g_slice[*].out_word``
     - -178.4
     - 316
     - 17 to 18
   * - ``u_west.g_port[*].head_word``
     - ``u_west.range_drop_count``, ``held_valid``, ``held_slice``, check gate
     - -175.0
     - 18
     - 24 to 26
   * - ``u_csr_slave.access_write`` (``ctrl_clk``)
     - ``u_regfile.access_rdata``, range table clock gates, ``u_l2.walk_index``
     - -170.1
     - 86
     - 17 to 19
   * - ``u_fill.select_slice``
     - ``u_fill.read_address``, ``fill_araddr``
     - -124.3
     - 87
     - 
   * - port ``fill_arready`` (470 ps budget)
     - ``u_fill.read_address``, ``u_l2`` slice states
     - -29.1
     - 30
     - 
   * - ``u_egress1.g_slice[*].hold_full``
     - ``u_egress1.egress_beat``
     - -23.7
     - 4
     - 

Each of the first four is one register whose decision fans out to some 300 flops,
or a range check and its counter in one cycle. ``u_egress0.g_slice[0].hold_full``
sits in the horizontal channel at (359, 110) and selects the beat of 320 bits
whose registers sit at the east edge, 25 to 55 um north of it. ``crossbar_stop``
leaves the drain controller in the horizontal channel for all four crossbar output
registers in the west strip and the vertical channel. The ``ctrl_clk`` to
``core_clk`` read of the register file takes one core period (938 ps) by design,
and its 17 levels do not fit in it. These want a local copy of the select or stop
register near its loads, and a register stage on the range count and on the
register file read, neither of which is on a quad or block latency path.

Detailed placement cost 63 ps after the repair before it. A second setup repair
after detailed placement, tried on this database, gave -174.0 ps and a TNS of
-45.3 ns in 367 s, so the flow now repairs once, after detailed placement, and
legalises again.
