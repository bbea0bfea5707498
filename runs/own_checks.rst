The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail it, at
commit 5e0db8b, and failed as it should. The bad inputs are kept in tests/cases/.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_withdrawn.tcl``
     - tests/cases/withdrawn_shape.v, one fakeram_256x128 instance
     - ``check_withdrawn: FAIL, 1 instance(s) of a withdrawn shape`` (exit 1)
   * - ``scripts/check_floorplan.tcl``
     - tests/cases/rop_slice_wrong_layer.mk, the slice's settings with M7 as the top
       routing layer, on the placed slice
     - ``FAIL: MAX_ROUTING_LAYER is M7, not M5`` (exit 2 through the flow)
   * - ``scripts/check_place.tcl``
     - tests/cases/bad_sdc, constraints with a port that does not exist and no port
       budgets, on the placed slice
     - ``'get_ports in_validity' matches nothing`` in both modes and ``There are 8528
       unconstrained endpoints`` (exit 2)
   * - ``tests/xreset/run.sh``
     - a copy of the RTL with the reset of ``csr_bvalid`` removed from
       rtl/rop_csr_slave.sv
     - ``XRESET FAIL: 9 cycles with an unknown control output`` (exit 1)

The checks added for the full pass were run on bad inputs at commit 6ecbe5e's
scripts, on the databases of runs 11 and 12 or their copies:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/scan_shift.sh``
     - the slice's stitched netlist with the first scan-in tied low
       (tests/cases/scan_cut_chain.sed)
     - ``scan_shift: FAIL``, 43 of 96 bits wrong on chain 0 (exit 1)
   * - ``scripts/scan_shift.sh``
     - the stitch report with chain 0's length cut to a tenth
       (tests/cases/scan_short_chain.sed)
     - ``scan_shift: FAIL``, 96 unknown bits on chain 0 (exit 1)
   * - ``scripts/check_floorplan.tcl``, chains
     - the unstitched placed slice of run 9
     - ``FAIL``, 7,808 scan flops on no chain (exit 2 through the flow)
   * - ``scripts/check_floorplan.tcl``, channels
     - a copy of the top with the east slices moved 4.32 um east
       (tests/cases/top_wide_channel.tcl)
     - ``FAIL: channels 15.12 and 10.80 um, limit 12`` (exit 2)
   * - ``scripts/check_vt_share.tcl``
     - tests/cases/vt_share_slvt.v, two of three cells SLVT
     - ``check_vt_share: FAIL, SLVT 66.7% in vt_share_slvt, limit 35.0%`` (exit 1)
   * - ``scripts/flat_timing.tcl``, with the skew between the clocks
     - the top's SPEF with 3 pF on the ``ctrl_clk`` input net
       (tests/cases/flat_slow_ctrl_clk.awk)
     - ``clock_skew: FAIL, 11234.5 ps at SS`` and ``flat_timing: FAIL, func, setup
       -11307.0 ps at SS`` (exit 1)

The flat timing run on those databases already failed without a bad input (setup
-493.6 ps, hold -295.4 ps at SS, skew 331.0 ps), because the top's tree was not
balanced against the slices then. Its failure on a bad input must therefore be
shown again on routed databases that pass.

The reset check also failed on its own first version, which began checking the
AXI4-Lite outputs before the second ``ctrl_clk`` edge of the reset. It now starts
after the fourth core edge. The protocol models' own failing runs are described in
doc/model_check.rst.

The hand-off check (``make handoff``, scripts/handoff.tcl) was run on a copy of the
build of runs 19 and 20 from which tests/cases/handoff_missing_spef.sh had removed
the top's FF parasitics. It stopped before any view was written:

.. code-block:: text

   handoff: missing .../signoff/rop_write/parasitics/FF.spef
   handoff: FAIL, 1 problem(s), nothing copied
   make: *** [flow/handoff.mk:20: handoff-check] Error 1

Given this checkout's constraints, whose functional SDC of the top now leaves out
the input drivers for abstract views, it also failed with ``rop_write.func.sdc
differs from the file that rop_write's sign-off run read``, because run 20 read the
earlier file. A commit name ending in ``-dirty`` failed it too.

Scan order and descriptor strips
--------------------------------

The scan shift check now traces every chain in the netlist before it simulates. It
starts at ``scan_in[n]``, follows each flop's QN to the next SI through buffers,
inverters and lockup latches, enters a slice copy at its ``scan_in`` pin and leaves it
at the matching ``scan_out`` pin, and must end on ``scan_out[n]``. The flops that it
passes are compared one by one with the order in the stitch report, and the first
difference stops the check. The stitch and the slice's reorder now list that order in
scan_stitch.rpt below the chain lines, and a report without it fails the check. The
reports of runs 19 and 20 were written before that, so they fail as they are. For the
runs below we wrote the slice's report again with the new scan_reorder.tcl on run 19's
4_1_cts.odb (it keeps the order it finds, 830 links between clock leaves before and
after), and read the top's order from run 20's 3_1_place_gp_skip_io.odb, which the
flow writes right after stitching, with a short Tcl trace through buffers. The new
scan_stitch.tcl was also run on the 2_floorplan.odb of both levels (runs 19 and 20),
and the check passed on the netlists and reports that it wrote, the top's with the
routed slice.

On the routed netlists of runs 19 and 20 every chain is in the order of its report,
with no inverter or lockup latch on it:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Buffers on a chain
     - Netlists read and traced
     - Simulation
   * - ``rop_slice``
     - 2
     - 3,905 and 3,904
     - 58 and 78
     - 0.9 s
     - 70 s, 192 bits
   * - ``rop_write``
     - 8 through the slices, 7 ``core_clk``, 1 ``ctrl_clk``
     - 3,905 or 3,904, 1,527 or 1,528, 97
     - 61 to 82, 471 to 887, 7
     - 2.2 s
     - 398 s, 1,536 bits

The buffers include the port buffers and the hold buffers on scan paths. The check
was then run on bad copies of the routed slice's netlist and report:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Simulation alone (c6a681a)
     - Now
   * - tests/cases/scan_swap_names.sed, two flops trade names and so places on chain 1
     - ``scan_shift: rop_slice PASS``
     - ``scan_shift: FAIL, chain 1, flop 173 of 3904: _58535_ in the netlist, _58534_ in
       the report`` (exit 1)
   * - tests/cases/scan_swap_flops.sed, the SI pins of the same two flops swapped,
       which cuts 63 flops out of chain 1 into a loop
     - ``scan_shift: FAIL``, 58 of 192 bits wrong
     - the same line as above (exit 1)
   * - tests/cases/scan_cut_chain.sed
     -
     - ``scan_shift: FAIL, chain 1: u_evict.g_bank[1].u_bank.queue[3][4]$_DFFE_PP_/QN
       feeds no scan input after 172 flops`` (exit 1)
   * - tests/cases/scan_short_chain.sed, on the report with its order
     -
     - ``scan_shift: FAIL, .../slice_short.rpt: chain 0 lists 3905 flops from
       u_queue.input_valid$_SDFF_PN0_ to u_evict.g_slot[2].slot[291]$_DFF_P_, its chain
       line 390 from`` the same two flops (exit 1)

With the swapped slice netlist in the top's run the check stops on the slice first
(``63 scan flops of rop_slice on no chain``).

The floorplan check of the top now finds the flops of the range table and the base
table by instance name (``u_range_table``, ``u_base_table``) and fails on any that is
not wholly inside its strip, or on a count other than 912 and 768. The west strip
runs from the core's west edge to ``ROP_WEST_STRIP`` (x 1.08 to 25.92 um). The east
strip starts at the east slices' east edge, which follows from ``ROP_WEST_STRIP``,
``ROP_CHANNEL`` and the slice's width as in top_macros.tcl, and ends at the core's
east edge (x 401.33 to 432.65 um). On a copy of run 20's 6_final.odb, run as
own-checks runs ``floorplan_top``, it fails in about 30 s:

.. code-block:: text

   FAIL: 861 of 912 u_range_table flops outside the west strip (x 1.08 to 25.92 um): 663 in the horizontal channel, 198 in the vertical channel
   FAIL: 768 of 768 u_base_table flops outside the east strip (x 401.33 to 432.65 um): 403 in the vertical channel, 365 in the horizontal channel
   check_floorplan: FAIL, 6 finding(s)

Every other rule of the check passes on that database. The top's placement has no
region or guide for either table, so nothing holds them to the strips, and 256 base
flops sit in the north half of the vertical channel, where finding R10 of the design
review found no room for them. The miss is listed in signoff/pending until the
placement keeps the tables in their strips.

tests/cases/top_range_in_channel.tcl packs every range and base flop into its strip
and then moves one range flop to the north end of the vertical channel. On that copy
the strip rule fails on that flop alone and passes the base table:

.. code-block:: text

   FAIL: u_range_table.g_surface\[0\].g_byte\[0\].first_value\[0\]$_DFF_P_ at 212.95, 211.68 um is in the vertical channel
   FAIL: 1 of 912 u_range_table flops outside the west strip (x 1.08 to 25.92 um): 1 in the vertical channel
   pass: 768 u_base_table flops in the east strip (x 401.33 to 432.65 um)

The check was not run on a placed top that keeps the tables in their strips, since
none exists yet. The new stitch and reorder have not yet run inside the flow, and the
stitch reports of a build get the order only from its next placement and tree.

The descriptor tables' verdict
------------------------------

From commit 60b26ce the floorplan check prints the descriptor-table findings as
``tables FAIL`` lines under a verdict of their own (``floorplan_tables``), which the
own check floorplan_top_tables reads and signoff/pending lists as open (R10). Every
other rule decides the check's own verdict and exit status, and the top's placement
stops on it. On run 71's placed top the check passed with the table findings apart:

.. code-block:: text

   pass: slices in a 2x2 array, channels 10.80 and 10.78 um
   tables FAIL: 694 of 912 u_range_table flops outside the west strip (x 1.08 to 25.92 um): 692 in the horizontal channel, 2 in the vertical channel
   tables FAIL: 768 of 768 u_base_table flops outside the east strip (x 401.33 to 432.65 um): 441 in the vertical channel, 327 in the horizontal channel
   floorplan_tables: FAIL, 6 finding(s)
   check_floorplan: PASS

A copy of that database with the east slices moved by tests/cases/top_wide_channel.tcl
failed, with exit status 2 through the flow:

.. code-block:: text

   FAIL: row ROW_408_3 inside the halo of u_slice2
   FAIL: channels 15.12 and 10.78 um, limit 12
   floorplan_tables: FAIL, 6 finding(s)
   check_floorplan: FAIL, 6 finding(s)

The Makefile's reading of the verdicts was tried on made-up logs: a channel failure
reads ``FAIL floorplan_top``, a table failure ``OPEN floorplan_top_tables``, and a
missing log ``FAIL``.

Mutant proofs
-------------

The proofs for the surviving mutants were run on bad inputs in a working copy of
c6a681a, and the ``combine_mask`` proof in one of caed490 with that proof added.


.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``tests/mutants/run.sh age``
     - tests/cases/age_append_count.sed, which makes the count take an append in
       every cycle
     - ``failed assertion ... age_miter.sv:78`` at step 3 and ``MUTANT PROOF FAIL:
       age`` (exit 1)
   * - ``tests/mutants/run.sh evict``
     - tests/cases/evict_copy_incomplete.sed, which lets beat 0 of a block be copied
       before the block is complete
     - ``failed assertion ... evict_harness.sv:122`` at step 3 and ``MUTANT PROOF
       FAIL: evict`` (exit 1)
   * - ``tests/mutants/run.sh combine_mask``
     - tests/cases/combine_mask_closed_entry.sed, which also opens a combine entry's
       mask gate for an entry that the quad in cycle 6 matched but that is no longer
       open
     - ``failed assertion ... combine_mask_harness.sv:147`` at step 7 of the bounded
       run and in induction, and ``MUTANT PROOF FAIL: combine_mask`` (exit 1)

Metal and via gaps
------------------

``scripts/drc_gaps.sh`` runs scripts/drc_gaps.drc on a level's whole GDS and fails
on any gap below a layer's least spacing, in any direction and between edges of any
length: 18 nm on M1 to M3, V1, V2 and V3, 24 nm on M4 and M5, 32 nm on M6 and M7,
33 nm on V4 and V5 and 45 nm on V6, with line ends on one M4 to M7 track at least
40 nm apart. ``tests/drc_gaps/run.sh`` writes a bad and a good GDS with
tests/cases/drc_gaps_case.py and runs the check on both and on a missing file. It
runs in CI. At this commit's scripts it printed:

.. code-block:: text

   drc_gaps: PASS (17 rules, 0 markers, .../cases/gaps_good.gds)
   drc_gaps: FAIL (31 markers: GAP.M1 2, GAP.M2 6, GAP.M3 3, GAP.M4 3, GAP.M5 1, GAP.M6 1, GAP.M7 2, GAP.V1 1, GAP.V2 1, GAP.V3 1, GAP.V4 1, GAP.V5 2, GAP.V6 3, TIP.M4 1, TIP.M5 1, TIP.M6 1, TIP.M7 1)
   drc_gaps: FAIL (no GDS at .../cases/missing.gds)
   drc_gaps_case: PASS

The flow's KLayout deck for the kit, which sign-off's drc check runs, found nothing
on M1 and M2 in the bad case and one corner marker (M3.S.6) on M3, although the case
holds a wire end 14 nm from the side of another M2 wire and two parallel M2 wires
12 nm apart. Its S.1 rules drop every marker that touches an edge of 36 nm or less,
and the ends of an 18 nm wire are such edges, so a side-to-side gap between plain
wires touches one. The S.2 to S.5 rules drop markers on long edges. Sign-off also
reads a large die in sampled 10 um windows. The gap check therefore runs on the
whole die of both levels in ``make own-checks`` (``drc_gaps_slice``,
``drc_gaps_top``), and each level's sign-off runs it as an own deck as well.

The check reads metal on datatypes 0 and 251, since the flow streams a block's pins
to 251 alone, and vias on datatype 0. It does not check the 20 nm corner rule of M1
to M3, their larger end-of-line spacings, staggered line ends on neighbouring M4 to
M7 tracks or wide-metal spacing, which stay with the flow's deck.

On run 75's GDS (runs/closure_fourteenth.rst) it passed on the slice (0 markers,
97 s) and failed on the top (6 min 16 s):

.. code-block:: text

   GAP.M3, first places in um
     (13.4265, 50.7600)
     (13.4265, 50.7600)
   TIP.M5, first places in um
     (126.9720, 112.4400)
   drc_gaps: FAIL (3 markers: GAP.M3 2, TIP.M5 1)

Both places are open in signoff/pending (rop_write:routing, rop_write:drc).
