Scan enable budget in the flow
==============================

The flow leaves ``scan_en`` free, so that the shift paths from one scan flop to the
next get hold repair, while sign-off holds it at 0 in the functional mode and at 1
in the shift mode. With the port budget of the functional SDC (469 ps, half the
period) the flow therefore timed ``scan_en`` into every SE pin and clock gate at the
functional period. At the top those are 10,769 scan flops over the whole die,
reached from one pin at the south end of the vertical channel, and they dominated
both the flow's slack and its repair (run 8):

.. code-block:: text

   [INFO RSZ-0094] Found 10833 endpoints with setup violations.
   Took 343 seconds: repair_timing -repair_tns 100 -setup -skip_last_gasp -verbose
   flow: -179.5 setup, -10.8 hold
   tns max -260.68   wns max -31.34            (functional, scan_en held low)

``scan_en`` changes only between modes, and each mode holds it constant, so these
paths are timed in neither mode. When the flow's variable ``ROP_FLOW_SCAN_FREE`` is
set, the functional SDC now gives ``scan_en`` an input delay of 0, that is the whole
period. Sign-off reads the SDC without that variable and sees the 469 ps budget as
before, and the hold side of the shift paths is unchanged. Both levels were placed
again from synthesis with the same RTL (commits d8b19df and 1567f29):

.. code-block:: text

   rop_slice  Took 6 seconds: repair_timing ...   flow: 14.0 setup, -9.1 hold
   rop_write  [INFO RSZ-0094] Found 39 endpoints with setup violations.
              Took 27 seconds: repair_timing ...   flow: -1.9 setup, -10.5 hold
              tns max 0.00   wns max 0.00
              3.8   12   u_regfile.captured_addr[4]$_DFF_P_/QN   u_regfile.access_rdata[9]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure, functional mode at SS
     - Slice before (run 6)
     - Slice after (run 9)
     - Top before (run 8)
     - Top after (run 10)
   * - Worst setup slack (ps)
     - +8.4
     - +14.0
     - -31.3
     - +3.8
   * - TNS (ps)
     - 0
     - 0
     - -261
     - 0
   * - Worst hold slack, ideal clocks (ps)
     - -9.3
     - -9.1
     - -10.8
     - -10.5
   * - Setup repair time after detailed placement
     - 44 s
     - 6 s
     - 343 s
     - 27 s

With the repair no longer spent on ``scan_en``, it closed the 16 top endpoints that
run 8 left between the west ports and the crossbar. Both levels now meet the
placement target of -47 ps with every functional endpoint met. Utilisation (49.2%
in the slice) and the SLVT share (6.0% and 1.0%) did not move. The clock tree and
everything after it were not run, and the shift mode's timing at the placement is
not reported here.
