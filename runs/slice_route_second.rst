Second slice run: stitched chains, wider lookup gaps
====================================================

Run 13 took the slice from synthesis at commit 6ecbe5e's scripts and the RTL of
commit b9a2de6 (the second review's fence changes), with the scan chains stitched
by location and the lookup macros 12.96 um apart, in the main build folder with 8
threads.

Synthesis, placement and clock tree
-----------------------------------

.. code-block:: text

   34397  7887.06 cells                                      (synth_stat.txt)
   chain 0 core_clk 3905 flops, chain 1 core_clk 3904 flops  (scan_stitch.rpt)
   place_repair worst slack +0.47 ps; after the tree and its repair +0.29 ps
   [INFO RSZ-0046] Found 4481 endpoints with hold violations.
   final |  0 | 250 | 0 | +4.7% | -29.633 | -298.471 | u_combine.background_entry[0]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Design area 9006 um^2 51% utilization.

Hold repair after the tree inserted about 5,800 buffers (+4.7% of the area), 2,027
in run 11, and still left 19.6 ps of hold (29.6 ps with the 10 ps margin) at one
scan-in pin. The difference is the stitched chains: each scan-in is driven straight
from the previous flop's QN, and consecutive flops on a chain by location are often
on different leaves of the tree.

Global routing
--------------

With the platform's 25% adjustment on every layer, global routing ended with an
overflow of 28 in six gcells south of the east end of the lookup macro row, after
30 extra iterations, and asked for 22%:

.. code-block:: text

   Total          1608475        595711           37.04%             4 /  2 / 28
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

The demand was 29% above run 11 (463,095), from the hold buffers and the chains.
Allowing the congestion does not get past the incremental routes of the repair
that follows, which stop on the same error. The platform's adjustment is stored at
the floorplan, so flow/scripts/slice_pre_grt.tcl now sets 22% before global
routing, and the route then ended without overflow:

.. code-block:: text

   Total          1627294        580625           35.68%             0 /  0 /  0
   [INFO RSZ-0094] Found 722 endpoints with setup violations.
   0* | ... | -410.500 | -3701.6 | -72063.8 | 722 | u_lookup.miss_tile[5]$_DFFE_PP_/D
   1353+ | ... | -305.060 | -1917.3 | -43689.5 | 567 | u_lookup.u_stage4_gate.u_icg/ENA

With global-route parasitics, 722 endpoints fail where placement parasitics showed
none after the tree. The worst are in the lookup stage, from the translation SRAM's
read data through the tag compare to the stage-4 clock gate and the miss registers.
On the tree's database the same path reads:

.. code-block:: text

   sram_clock_buffer_6/A   slew 128.6   352.7   (40.6 ps of wire from the leaf net)
   u_way.u_macro/clk                    416.4
   u_way.u_macro/rd_out[25]             656.2   (read 239.8 ps)
   ... 10 cells ...
   u_stage4_gate.u_icg/ENA             1035.2
   u_stage4_gate.u_icg/CLK             1119.3 - 938 = 181.3 ps of clock
   slack                                -7.9    (placement parasitics)

The SRAM is clocked at 416 ps, to stay in step with the flops that write its
address, while the gate that its read result enables is clocked at 181 ps. The
path therefore loses 235 ps of the period to the tree before its ten cells, and
the global route's wires take the rest. Repair at global routing did not converge
(-305 ps after 1,350 iterations and about 25 minutes) and the run was stopped there.

This run was then completed with repair at global routing left out
(``SKIP_INCREMENTAL_REPAIR=1`` on make's command line, not in the committed
settings), so that the first pass reaches a routed slice and its sign-off. Its
setup figures are therefore those of the tree's repair, and they fail.

Detailed routing
----------------

Global routing without the repair ended with no overflow and 37.0% usage, and
detailed routing started from it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21633.    (first pass, 34 min)
   Viol/Layer   M2: eolKeepOut 5625, Recheck 2644, Short 2327, EOL 1170, Metal Spacing 568
   [INFO DRT-0199]   Number of violations = 4673.     (second pass, 49 min)
   Viol/Layer   M2: eolKeepOut 1272, EOL 325, Short 264, Recheck 234; M4: eolKeepOut 511
   Completing 60% with 4241 violations.             (third pass, when the run ended)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Global route usage / overflow
     - 28.8% / 0 (25% reserve)
     - 37.0% / 0 (22% reserve)
   * - Violations after the first and second passes
     - 17,076 / stopped at 9,548 (60%)
     - 21,633 / 4,673
   * - Hold buffers after the tree
     - 2,027
     - about 5,800

The wider gaps between the lookup macros did not lower the first pass's
violations. Most are M2 spacing and end-of-line rules around the cell pins, and
this run carries about 3,800 more hold buffers than run 11, so the pin density
rose. The routing did converge, by 78% in its second pass, but it had not ended
when the run was stopped, so there is no routed database, GDS, view of the routed
slice or sign-off verdict from it. The fixes in runs/slice_tree_analysis.rst remove
most of those buffers and are the next step, together with the lookup stage's
timing.
