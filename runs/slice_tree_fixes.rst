Combine gate retiming and scan reorder in the slice's tree stage
================================================================

The two fixes of the record "Clock-gate enables and scan-in hold on the slice's
tree" are now scripts in the slice's tree stage, sourced by post_cts.tcl after the
SRAM clocks are hung and before the SDC is read again and repair runs. Run 17 was
the tree stage alone, from run 15's placed slice (the same 3_place.odb), at commit
0e461bc's scripts with the two new ones added and 4 threads. An unchanged run at
4 threads gave run 15's 4_cts.odb exactly, so run 15 is the reference.

- gate_retime.tcl takes the tree buffers and dummy loads out from under the combine
  buffer's 96 entry gates (33-flop address gates and 16-flop mask gates) and the
  two age queue gates (120 flops each). A gate with up to 16 flops drives them as
  an ICGx4 SLVT. A larger gate becomes an ICGx5 SLVT over BUFx12 cells of up to 17
  flops each, placed by location, because an ICGx5 driving 33 flops directly gave
  71 ps of clock-pin slew at TT (limit 60 ps). BUFx12 cells then go above each gate
  until its flops' mean arrival is back within half a buffer. The script stops if
  it adds a slew or capacitance miss.
- scan_reorder.tcl keeps each chain's ports, clock and flops and puts the flops in
  the order of their clock leaves, depth first through the tree, nearest first
  within a leaf. It writes scan_stitch.rpt again, so the scan shift simulation
  follows the new order.

.. code-block:: text

   gate_retime: 98 gates, 426 tree buffers and 203 dummy loads removed, 112 BUFx12 placed below and 159 above
   gate_retime: flop clocks -15.6 to +14.1 ps against before, -6.4 ps on average
   scan_reorder: links between two clock leaves, 5829 before and 821 after, 3 scan path buffers removed
   [INFO RSZ-0046] Found 835 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1696 hold buffers.

Both databases were read again in a session of their own with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - Hold buffers (on scan-in paths)
     - 5,816 (4,401)
     - 1,696 (69)
   * - Setup WNS / TNS after repair (ps)
     - -0.93 / -4.31
     - +0.03 / 0
   * - Hold WNS after repair (ps, margin 10)
     - -28.4
     - +9.4
   * - Worst combine entry enable before repair (ps)
     - -117.9
     - -55.7
   * - Setup repair, cells resized / buffers added
     - 347 / 62
     - 115 / 25
   * - Cell area with macros (um2)
     - 9,442
     - 9,090
   * - Scan chain wire, centre to centre (mm)
     - 10.4
     - 28.9

Repair stops at zero slack, so after repair the enables end near zero in both runs.
The gain shows as less setup repair and a met TNS. With only the entry gates
retimed, the age queue became the worst endpoint (+1.3 ps on its enable), so its
gates are retimed too. The scan shift simulation passed on run 17's netlist and
rewritten report (192 bits), and failed on a report with the chain lengths swapped
and on a netlist with two scan-in nets swapped between chains.

Not run or not checked: global and detailed routing with the longer chains, setup
in shift mode on the new scan-in paths, the clock-pin slew on extracted wires, and
sign-off. About 1,600 hold buffers remain on functional paths. The reorder stops on
a chain that passes through a hardened block, so the top keeps its chains as
stitched. Note also that the scan shift simulation reads only each chain's number,
clock and length from the report, so it checks continuity, length and inversion of
the chains in the netlist but not that their order matches the report.
