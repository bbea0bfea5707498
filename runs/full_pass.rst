Full pass of both levels from a clean checkout
==============================================

Runs 19 (slice) and 20 (top) are one ``make signoff`` on a clean clone of commit
f8014fe, in a build folder that began empty, with ``signoff`` 1.6d. It started at
18:56 and ran without a stop or a manual step: the slice from synthesis through its
tree and the tree views, then the slice's routing, views and sign-off (8 threads)
beside the top's flow from the tree views (10 threads), the top's GDS with the
routed slice's GDS merged in, the top's sign-off (14 jobs) and the own checks. The
commit holds the outline derived at RTL freeze (slice 182.304 x 99.36 um, die
433.728 x 213.84 um), repair_design at the slice's global route (record "Repair of
slew at the slice's global route"), the slice's M5 straps ending at the core edge,
and the tree stage's gate retiming and scan reorder (record "Combine gate retiming
and scan reorder in the slice's tree stage"). A clean-clone CI trial of the same
commit passed beside it.

Step times, from the flow's logs (the two branches shared the 15 cores):

.. code-block:: text

   slice   synthesis 1 min, global placement 4.5 min, tree 4 min, detailed route 2 h 27 min (11 passes)
   top     global placement 6.7 min, tree 10.4 min, detailed route 1 h 48 min (11 passes), final report 4.8 min
   sign-off  slice 50 min (8 jobs), top 42 min (14 jobs); own checks about 30 min

Slice (run 19)
--------------

The tree stage retimed the 98 combine gates and reordered the two scan chains
(830 links between clock leaves, against 5,725 before) and inserted 1,661 hold
buffers (5,816 in run 15). The global route kept an overflow of 13 (M4 12, M5 1),
and its repair fixed 185 slew misses with 360 buffers. With global-route parasitics
the slice read -515.2 ps at SS. Detailed routing:

.. code-block:: text

   pass  1       2      3     4    5   6   7   8   9  10  11
   left  21,934  4,737  3,943  534  142  77  47  43  43   8   8

``signoff run`` on the routed slice ends in ``SIGNOFF FAIL`` with 21 checks passed,
among them equivalence, the RTL comparison, gate-level simulation (24 of 24), IR
drop (0.89% against 1%), power (56.5 mW), DRC with no marker in the judged rules,
bench, coverage (98.2% of lines, 97.0% of branches) and mutants. The verdict names
drc and lvs as failed:

.. code-block:: text

   FAIL  drc     pending/*: nothing fails under the pending row rop_slice:drc: remove the row
   FAIL  lvs     shorts: 2 shorts: VSS to _06958_ to u_lookup.u_residency.tag_word[13] to
                 u_lookup.u_residency.tag_word[16], net5102 to u_combine.g_entry[45].mask_clk
   OPEN  routing 8 violations: 6 M4 shorts at the residency tag macro's pins (x = 52.6 um),
                 an M2 short and an M3 spacing error at a combine mask clock
   OPEN  slack   setup -522.9 ps at SS (854 of 16,215 endpoints, TNS -62.5 ns), -164.4 ps at TT;
                 hold -68.3 ps at FF (269 endpoints), -46.2 ps at SS on scan_in[0]
   OPEN  electrical  136 slew pins at SS (worst 595 ps), 60 at TT, 87 at FF
   OPEN  clocks  clock slew 222.6 ps at TT on 159 pins (limit 60); port skew 97.1 ps at SS

The drc row was left from run 15, whose four M5 spacing errors at the south-edge
pins are gone with the straps ending at the core. Against run 15: setup from -633.5
to -522.9 ps and 1,146 to 854 endpoints, hold from -87.6 to -68.3 ps, slew pins
from 630 to 136. Utilisation by sign-off's figure is 51.6% (5,862 um2 of cells and
3,248 um2 of macros on 17,811 um2), below the 53% that the outline was derived for,
because the tree fixes cut 4,155 hold buffers.

The worst setup path is the lookup stage's, as in run 15 (u_queue.head[1] to
u_lookup.stage4_bit_low[3]). Its launch clock crosses a leaf net that the global
router took on low metal while the tree was built for M5 wires, and the launching
SDFHx1 drives 20 fF. No timing repair ran after the tree.

Top (run 20)
------------

The top was placed from the slice's tree views. The tree's hold repair stopped at
the resizer's buffer limit (11,000 buffers, RSZ-0060); after the tree the flow read
26.1 ps at SS and 9.6 ps at FF between the ``core_clk`` and ``ctrl_clk`` registers at
the crossing, with placement parasitics. The own global route ended with 100 gcells
over (M6 57, M4 21, M2 10), and detailed routing converged:

.. code-block:: text

   pass  1       2       3      4      5    6    7    8    9   10  11
   left  38,156  10,275  8,750  1,577  707  395  299  192  155  61  25

``signoff run`` on the top ends in ``SIGNOFF FAIL`` with 18 checks passed: equiv,
rtl, bench, coverage, mutants, power (264.9 mW, 237.0 of it in the macros, the
slices at their own 56.5 mW), DRC on 194 of 968 windows with no marker in the judged
rules, the grid, placement, size, corners, SDC and exceptions, and the goals (the
five bench figures). Failed:

.. code-block:: text

   gatesim     0 of 24: rop_combine.sv:514: Assertion failed in rop_write_tb.dut.u_u_slice1.u_combine, at time 0
   structure   9 constant outputs and 24 unread inputs not listed under [[allow]]
   crossings   178 crossings between core_clk and ctrl_clk with no [[crossing]] entry
   macros      lef/rop_slice: 11 differences from the LEF that the layout was made with (obstructions)
   routing     25 violations (6 shorts), most at x = 215 um, y = 160 um in the vertical channel
   lvs         8 shorts, the router's
   ir          drop 8.64% on VDD at u_slice3 (310.4, 51.9 um), 8.02% on VSS (limit 2%)
   slack       setup -347.9 ps at SS (u_slice0/init_done to u_west.g_port[1].ready, 583 endpoints),
               hold -123.7 ps at FF (3,048 endpoints), -87.1 ps at SS; pulse width -167.7 ps at SS
               on u_crossbar.g_slice[2].out_word[44]
   clocks      clock slew 551.9 ps at TT at the same flop, 104 pins over
   electrical  1,146 slew pins at SS (worst 893 ps), one pin 2.6 fF over its capacitance
   levels      rop_slice: build/signoff/rop_slice/report.json says FAIL
   record      runs/signoff.csv has no row for rop_write

Three of these are the project's own doing, not the layout's:

- gatesim: at the top the slices' reset comes from the top's reset register, which
  in a run from random or all-ones state can read as released before it was ever
  low. Three slice checks enabled by ``reset_n`` alone then judged at time 0, the
  same fault that rop_drain had (runs/signoff_first.rst). Commit 71100fe mends all
  three (simulation only).
- structure: the ports that the interface leaves unused or fixed (the bytes within
  a word of the AXI4-Lite addresses, bits 30 to 28 of its write data, bit 0 of the
  fill response, bits 3:0 of the quad addresses; both AXI4-Lite responses, the low
  four bits of the fill address and bit 3 of the fill ID) are now listed under
  [[allow]], each with its reason.
- crossings: the two clocks have a fixed phase (the plan, "Clocking"), which the
  configuration now declares with ``related_clocks``, so the paths between them are
  left to timing.

Two partial runs on run 20's build, from a checkout of 71100fe with those
entries, show the three mended:

.. code-block:: text

   signoff run signoff/rop_write.toml --only gatesim -D build=<run 20's build>
   PASS  gatesim      24 of 24 items passed, 1394 s
   signoff run signoff/rop_write.toml --only structure,crossings -D build=<run 20's build>
   SIGNOFF PARTIAL rop_write (not signed off): 2 passed
   note: declared related, and left to timing where the SDC times them together: core_clk, ctrl_clk

The rest are the layout's. The macros check compares the slice's final LEF with
the tree-stage LEF that the top was placed and routed with, and their obstructions
differ, so the top must be routed with the final abstract or the two must be
written alike. The IR drop of 8.6% is four times the limit; the slices' own drop is
0.89% when fed at their straps, so most of it lies in the top's grid between the
bumps and the slices' M5 straps (M6 at 10.8 um, M7 to M9 at 21.6 um). The
crossbar flop u_crossbar.g_slice[2].out_word[44] has a clock slew of 552 ps and
fails pulse width, at the spot in the vertical channel where the routing
violations also gather (x = 215 um, y = 160 um).

Own checks
----------

.. code-block:: text

   PASS scan_shift_slice   rop_slice, routed netlist: 2 chains shifted through
   PASS scan_shift_top     rop_write, routed netlists of both levels: 1536 bits checked, 0 wrong
   PASS xreset             four-state reset simulation
   FAIL flat_timing_func   setup -518.1 ps at SS, hold -104.2 ps at SS, hold -123.7 ps at FF
   FAIL clock_skew         71.4 ps at SS, 53.9 ps at FF between core_clk and ctrl_clk registers (limit 30)
   FAIL flat_timing_shift  hold -104.2 ps at SS, -123.7 ps at FF
   PASS vt_share           SLVT 6.8% in rop_slice, 1.6% in rop_write (limit 35%)
   PASS floorplan_slice    182.30 x 99.36 um, up to M5, utilisation 51.6%, 605 pins on their sides, 2 chains
   PASS floorplan_top      433.73 x 213.84 um, up to M7, 1752 pins on their sides, channels 10.80 and 10.78 um, 8 chains
   PASS withdrawn          4 netlists (synthesized and routed, both levels) use released shapes only

``make signoff`` ended at 00:02 after 5 h 6 min with status 2, since both levels and
three own checks fail.

The worst skew pair is u_regfile.access_rdata to u_csr_slave.csr_rdata. After the
tree the flow read 26.1 ps at SS; the routed clock nets moved it to 71.4 ps, so
the ``ctrl_clk`` root delay must be set again on the routed top, by ECO.

Layout pictures: ``runs/pictures/rop_write_route.png`` is the routing view that the
flow's final report wrote for run 20 (scaled down to 1,100 pixels and 64 colours
by ImageMagick's ``convert``); ``runs/pictures/rop_slice_route.png`` shows run 19's
cell outlines, drawn by scripts/layout_picture.sh from its final database.
