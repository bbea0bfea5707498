Slice placement timing
======================

This run placed the full ``rop_slice`` RTL in the derived outline of 185.328 x
105.84 um, through detailed placement, with the flow's setup repair after the
resizer. Timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV, 10% on
the macros and 28 ps of uncertainty. The flow leaves ``scan_en`` free, and paths
from it are left out of the figures below because sign-off holds it constant.

.. code-block:: text

   global place   worst slack max -158.53      tns max -198740.69
   [INFO RSZ-0094] Found 2150 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 993 seconds: repair_timing -repair_tns 100 -setup -skip_last_gasp -verbose
   detailed place wns max -65.85   tns max -56210.12   worst slack min -5.97
   check_floorplan: utilisation 50.0% (cells 6408 um2, macros 3248 um2, core 19302 um2)
   check_floorplan: SLVT 9.7% of 41277 cells

The worst slack misses the placement target of -47 ps by 19 ps, and 2,048 endpoints
fail. Grouped by start and end register, nearly all of them start at one register
in the combine buffer:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints
     - Logic levels
   * - ``u_combine.removal_entry``
     - ``u_evict.g_bank[*].u_bank.queue_count``, ``queue``, ``queue_tail``
     - -65.9
     - 289
     - 23 to 29
   * - ``u_combine.removal_entry``
     - ``u_evict.order``, ``order_count``, ``order_tail``
     - -63.0
     - 78
     - about 24
   * - ``u_combine.open_count``
     - ``u_evict.g_bank[*].u_bank.queue``
     - -61.9
     - 51
     - about 24
   * - ``u_combine.removal_entry``
     - ``u_combine.entry_open``, ``g_bank[*].u_age.slot``
     - -59.7
     - 345
     - 
   * - ``u_combine.removal_entry``
     - ``u_combine.g_entry[*].mask`` and the entry clock gates' ENA
     - -41.3
     - 1,117
     - 
   * - ``u_lookup.u_translation`` SRAM read data
     - ``u_queue.count``, ``head``, ``tail``
     - -33.3
     - 7
     - 

The entry that closes in cycle 6 is decoded, merged with the bank's close order and
written into the eviction queue at its tail, all in the same cycle, and the same
decode also drives the age slots and the 64 dword masks. The repair could only
swap Vt and size cells (1,242 Vt swaps, 62 buffers) and stalled at about -80 ps
before detailed placement brought it to -66 ps. The fix belongs in the RTL: register
the closing entry's index and bank once before the eviction queue, age and mask
updates use it, or decode it into a one-hot vector a cycle earlier. The lookup SRAM
to input queue paths (-33 ps) should be checked in the same way.

The RTL then moved to 48 combine entries and registered the close and queue
paths, and we placed it again in the outline derived for it (179.28 x 99.36 um,
see the outline record). The functional figures below hold ``scan_en`` low as
sign-off does. The flow itself, with ``scan_en`` free, reads -8.6 ps, all of it on
the 469 ps input budget of ``scan_en`` into 7,808 SE pins.

.. code-block:: text

   global place   worst slack max -68.14       tns max -104697.88
   [INFO RSZ-0094] Found 577 endpoints with setup violations.
   Took 60 seconds: repair_timing -repair_tns 100 -setup -skip_last_gasp -verbose
   flow: -8.6 setup, -10.1 hold
   tns max 0.00   wns max 0.00   worst slack min -10.11
   12.6     16     u_combine.stage6_same_ahead$_DFF_P_/QN   u_combine.g_bank[1].u_age.slot[2][16]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 entries
     - 48 entries
   * - Cells after synthesis
     - 40,332
     - 34,118
   * - Flops
     - 8,797
     - 7,808
   * - Worst setup slack (ps)
     - -65.9
     - +12.6
   * - TNS (ps)
     - -56,210
     - 0
   * - Failing endpoints
     - 2,048
     - 0
   * - Worst hold slack, ideal clocks (ps)
     - -6.0
     - -10.1
   * - Utilisation at placement
     - 50.0%
     - 49.2%
   * - SLVT share
     - 9.7%
     - 6.1%
   * - Setup repair time
     - 993 s
     - 60 s

The slice now meets the placement target with 60 ps to spare. When the flow later
moved its setup repair from before detailed placement to after it (see the top's
placement record), the slice placed again at +8.4 ps functional and -9.3 ps hold,
with every endpoint met and ``scan_en`` no longer the worst start. The worst path left
runs 16 levels from ``u_combine.stage6_same_ahead`` into the age slots of bank 1.
Hold is left to the clock tree stage. Global placement still ends at a weighted
routing congestion of 1.16 without reaching its target, which has to be measured
at global routing. Nothing beyond placement was run.
