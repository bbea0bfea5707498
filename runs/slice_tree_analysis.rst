Clock-gate enables and scan-in hold on the slice's tree
=======================================================

The clock tree of run 13 was read again from its database (4_cts.odb) in separate
OpenROAD sessions, at SS and FF with placement parasitics, to find why the clock-gate
enables limit setup and why hold repair needed so many buffers. Changes were tried
on a copy of the database only. Nothing here has been through routing or sign-off,
and the flow does not contain these changes yet.

Clock-gate enables
------------------

The 96 clock gates of the combine buffer are clocked at 233 to 279 ps at SS and their
flops at 324 to 369 ps. The 86 to 95 ps between them is the ICGx1 and two levels of
BUFx12 below it (3 buffers under a 16-flop mask gate, 5 under a 33-flop address
gate, 384 in all), plus 180 dummy loads that the tree builder left there. The
enables start at combine control flops on the latest leaf of the slice (388 ps) and
run through about 17 cells, and the ICGx1_R takes 54.8 ps of setup. After the tree's
repair the worst was -0.9 ps (``g_entry[33]`` mask gate).

.. list-table::
   :header-rows: 1

   * - Change on the copy
     - Worst combine enable (ps)
   * - none
     - -0.9
   * - gate swapped to ICGx1 SLVT
     - +17.9
   * - buffers below removed, gate ICGx4 or ICGx5 SLVT
     - +18.0, but the flops 48 ps earlier and the skew broken
   * - the same, plus BUFx12 cells above each gate to restore its flops' arrival
     - +59.2, the gate 47 ps later, flops -9.2 to +16.4 ps against before

The last change removes the 384 buffers and 180 dummy loads, adds 196 buffers, and
leaves no slew or capacitance miss and at least 51 ps of enable hold. About 19 ps of
the gain comes from the SLVT gate's shorter setup (35.7 against 54.8 ps) and about
42 ps from the later clock. The DC variants of the gate have 74 to 107 ps of enable
setup and made things worse. The age-queue gates (120 flops each, +6.6 and
+18.8 ps) are not covered by it and are likely next. Note that DONT_USE_CELLS only
keeps the resizer off the gates, so the change swaps masters itself.

Hold on scan-in pins
--------------------

About 4,560 of the 5,816 hold buffers sit on scan-in paths. Of the 7,808 links
between consecutive flops of the two chains, 4,851 join flops behind two different
clock gates, and those carry 4,418 of the scan-in buffers. The skew between chain
neighbours is small (median 0 ps, 95% within 8.6 ps). The cost is the derate: the
gates hang on a branch of their own that leaves the register tree at the port, so
there is no common path to credit, and 5% on about 240 ps of fast-corner clock path
is about 24 ps a link.

.. list-table::
   :header-rows: 1

   * - Chain order
     - Chain wire
     - Links under the 10 ps margin
     - Hold buffers
   * - by location, at global placement (the flow's)
     - 26.8 mm
     - 3,562
     - 4,131
   * - by leaf, leaves by location
     - 32.0 mm
     - 371
     - about 480 (estimate)
   * - by leaf, leaves in clock-tree order
     - 39.2 mm
     - 5
     - 49

The last order can only be made after the tree, so it belongs in the post-tree
script ahead of repair, and the stitch report read by the scan shift simulation
must follow it. The one scan-in that repair left at -29.6 ps
(``u_combine.background_entry[0]/SI``) has 80 ps of skew, from a gated launch flop
at 157 ps to a capture leaf at 237.7 ps at FF. A fresh hold repair on the copy fixed
it with 72 buffers, so the flow's repair ran out of effort there: it spent about
2,400 buffers between its iterations 2,000 and 4,480 without moving the total.

Both changes together, followed by the flow's repair command on the copy:

.. list-table::
   :header-rows: 1

   * - 
     - Flow's chain order
     - Both changes
   * - Setup / hold after repair (ps)
     - +0.22 / +10.00
     - +0.13 / +10.17
   * - Cells added by repair
     - 4,133
     - 91
   * - Cell area (um2)
     - 9,447
     - 9,101

Not checked: global and detailed routing with the longer chains (12.4 mm more chain
wire), setup on the scan-in paths in shift mode, the top, and sign-off.
