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

The reset check also failed on its own first version, which began checking the
AXI4-Lite outputs before the second ``ctrl_clk`` edge of the reset. It now starts
after the fourth core edge. The protocol models' own failing runs are described in
doc/model_check.rst.
