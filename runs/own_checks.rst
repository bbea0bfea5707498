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
