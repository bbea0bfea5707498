Closure, eleventh round (run 71 completed)
==========================================

Run 71 is ``make signoff`` of the mended RTL (commit 3f95462) on a clean clone in a
build folder that started empty (runs/closure_tenth.rst). The clone was made at
2a4aba5 and brought to 3f95462's RTL, constraints and flow by hand, and its
testbench stayed at 2a4aba5's, without the sections that 97af951 added; the slice's
sign-off below ran that testbench, and it was run again with 3f95462's testbench in
the twelfth round (runs/closure_twelfth.rst), with the same verdict and figures. The machine and its build
folder were kept between sessions this time, so run 71 went on in the same folder
and its content stamps redid only the stage that had been stopped, the slice's
post-route ECO. This round changes the order of ``make signoff`` so that the top's
flow runs beside the slice's, finds the cause of the slice's overflow at global
route, and brings both levels of run 71 to sign-off.

The order of make signoff
-------------------------

Up to run 71 the top's tree waited for the routed slice's views, so the slice's
route, post-route ECO and views and then the top's tree, global route and detailed
route ran one after the other. That is more than one working session, and no
``make signoff`` since run 33 had routed the top. From commit b0c71a8 the top's
tree, global route and detailed route read the flow's copy of the slice's views
(views_top), which ``make signoff`` fills from the slice after its tree, and from
commit 67df538 on the top's whole flow up to its fill runs beside the slice's
routing and sign-off:

.. list-table::
   :header-rows: 1

   * - Step of make signoff
     - Slice (threads)
     - Top (threads)
   * - First
     - tree and its views (8)
     - none
   * - Second, side by side
     - route, post-route ECO, GDS and views (8), then sign-off (6)
     - synthesis, placement, floorplan check, tree, global route, detailed route
       and fill (7)
   * - Last
     - none
     - final report and GDS on the routed slice's views and GDS (14), sign-off
       (14), own checks and hand-off views

The cost is that the top's tree is balanced to the slices' insertion delay as the
tree-stage views give it. In run 48 the routed slice's views put setup and hold at
the slice's input pins 41 to 46 ps away from the tree-stage views at the median at
SS, and run 71's tree-stage views put the slices' latest port register group at
665.8 ps against 703.4 ps in run 63's routed views.

Run 71's clone was brought to the Makefile, flow/top.mk and flow/slice.mk of
b0c71a8 while its slice's ECO was being redone, and its remaining steps were started
one by one with the targets that ``make signoff`` calls, in the new order. Its top had been placed at the
earlier order, which is the same up to placement. Its tree stage is the one that
probe 72 built: probe 72 ran the flow's ``do-cts`` step on 7 threads on run 71's
placed top (the same database byte for byte) with views_4_cts, whose LEF, Liberty and
clock files are the same bytes as views_top's, and with the same flow files as
b0c71a8. That is the step that ``make signoff`` runs at b0c71a8, on the same thread
count. Its database and log were copied into run 71's build after the tree
stage's stamp had been written, so make took the stage as done; the stage was not
run a second time to compare.

The slice's overflow at the residency lines SRAM
------------------------------------------------

Run 71's slice ended global route with 1,381 gcells over, where run 63 had none. The
cause is a shortage of horizontal tracks in the column of the residency lines SRAM
(x = 65.7 to 82.4 um, y = 56.8 to 98.8 um). The slice routes on M2 to M5, and only
M2 and M4 run horizontally. The macro obstructs M1 to M4 over its footprint, and its
top is 0.04 um below the core's north edge, so every net that crosses its column
must pass south of y = 56.8 um. The macro's pins are on its east edge and take no
part in it. Global route alone on copies of the databases (one thread, no SDC, the
flow's layer reserves and 30 congestion iterations) gave:

.. list-table:: Nets across the residency lines SRAM's column (x = 74 um)
   :header-rows: 1

   * - Database
     - Nets across
     - Nets routed over the macro
     - Gcells over (M2 / M4)
   * - Run 71, placed
     - 1,400
     - 2
     - 266 (48 / 209)
   * - Run 71, after its tree
     - 1,449
     - 29
     - 1,353 (863 / 479)
   * - Probe 73 (routability mode off), placed
     - 1,451
     - 33
     - 1,152 (803 / 339)

South of the macro the router's supply is about 1,380 tracks (99 gcell rows at a
capacity of about 14). Once that band is full, each further net runs straight over
the macro and adds one unit of overflow in each of the 29 gcells across it, so the
count goes from a few hundred to over a thousand with about 50 more nets. Of the 29
nets over the macro one connects to it, four are clock nets and 11 are scan links.
Of the 1,449 nets across the column 322 carry a scan input, and 83 cross it only
because of their scan link. Run 63's database no longer exists, so its count of
nets across was not measured.

.. list-table:: Layer reserves of the slice's global route, run 71 after its tree
   (global route alone)
   :header-rows: 1

   * - M2 reserve
     - M4 reserve
     - Gcells over (M2 / M4)
     - Over the macro
   * - 0.40 (the flow's)
     - 0.15 (the flow's)
     - 1,353 (863 / 479)
     - 841
   * - 0.40
     - 0.05
     - 161 (38 / 113)
     - 4
   * - 0.30
     - 0.15
     - 120 (30 / 82)
     - 3
   * - 0.30
     - 0.05
     - 0
     - 0

A reserve of 0.05 on M4 in flow/scripts/slice_pre_grt.tcl would take the column's
excess and keep M2's reserve for pin access, but it leaves the column within about
5% of its capacity. Taking nets out of the column, by scan links that do not cross
the lookup macros or a lookup row that ends further west, would last, and neither
was tried. Neither change is in the flow, because either redoes the slice from its
global route and run 71's layout is the one signed in this round. The detailed
route with the smaller reserves was not run.

Run 71: the slice's post-route ECO
----------------------------------

The ECO's setup round was redone from the start, and it repeated run 71's first try
to the digit: the same 415 cells changed, the same stop of its first route session
on ``u_combine.stage6_data[102]`` SE (``DRT-1231``) after two passes, and a second
session with that net taken off. The congestion of the placement made that session
slow (1 h 52 min on 8 threads for its ten passes, against 52 minutes in run 63).

Its hold round then stopped in its first legalisation with ``GRT-0232`` (routing
congestion too high): the repairs reroute their nets incrementally, and the session
had opened that reroute without allowing overflow. From commit 748fde5 it allows it,
as the end of the incremental route already did. The setup round's database was
kept, since the option only decides whether an overflow ends the session and the
setup round had ended without one, and the hold round was run again.

.. list-table:: Run 71's post-route ECO (the ECO's own extraction, SS)
   :header-rows: 1

   * - Item
     - Setup round
     - Hold round
   * - Start
     - routed slice: setup -124.1 ps, TNS -44.4 ns; hold -31.4 ps; 63 slew and
       capacitance violations
     - setup round's result
   * - Changes
     - 25 leaves split (30 driver copies), one gate made ICGx5 and late gates
       clocked later, port registers on earlier leaves; setup repair to -55.6 ps
       in its own view; 415 cells changed, wires of 7,472 nets taken off
     - 735 hold endpoints from -101.3 ps, ended at -62.2 ps against its 10 ps
       margin on ``u_lookup.u_translation.lru[120]`` SI; 553 cells changed, wires
       of 6,105 nets taken off
   * - Route
     - first session stopped after two passes on a pin without access; the
       second went from 35,373 violations to 464 in ten passes
     - one session, 26,533 violations after the first pass and 436 after the
       tenth (1 h 35 min on 8 threads)
   * - Extracted result
     - setup -87.8 ps, TNS -8.5 ns; hold -101.3 ps; 9 slew and capacitance
       violations
     - setup -85.2 ps, TNS -8.3 ns at SS; hold -8.5 ps at SS and -63.2 ps at FF
       (TNS -0.19 ns); 10 slew and capacitance violations

The slice's sign-off (run 71)
-----------------------------

Sign-off ran every check on run 71's final slice (6 threads, 37 minutes), with the
testbench of 2a4aba5 (the twelfth round repeated it with 3f95462's):
``SIGNOFF OPEN``, 21 checks passed (lock, placement, size, grid, structure, design,
equiv, crossings, bench, parasitics, corners, coverage, power, macros, IR drop, exceptions,
constrained, sdc, gate-level simulation, rtl, mutants), and routing, DRC, LVS,
slack, clocks and electrical are open, each under its pending row.

.. list-table:: The slice at sign-off, run 63 (03fb007) against run 71 (3f95462)
   :header-rows: 1

   * - Item
     - Run 63
     - Run 71
   * - Setup at SS
     - -89.1 ps, 591 endpoints, TNS -13.9 ns
     - -85.2 ps, 552 endpoints, TNS -8.7 ns (``u_combine.stage7_entry[4]`` to
       ``u_combine.g_bank[0].u_age.count[1]``)
   * - Hold
     - -3.1 ps at FF, 2 endpoints
     - -8.5 ps at SS, -44.0 ps at TT, -63.2 ps at FF (6 endpoints, the scan input
       of ``u_lookup.u_translation.lru[120]``)
   * - Slew pins over 320 ps at SS
     - 92 (worst 577.7 ps)
     - 10 (worst 651.1 ps)
   * - Clock slew at TT; port register skew at SS
     - 168.7 ps on 88 pins; 90.5 ps on 197 registers
     - 244.8 ps on 34 pins; 67.6 ps on 231 registers
   * - Routing findings (shorts); LVS shorts; DRC findings
     - 42 (16); 10; 6
     - 499 (136); 29; 26
   * - IR drop, static, VDD / VSS
     - (not recorded)
     - 0.74% / 0.79%
   * - Power at TT
     - (not recorded)
     - 58.0 mW, 44.3 mW of it in the SRAMs
   * - Coverage, lines / branches; mutants, all / control
     - (not recorded)
     - 97.8% / 97.2%; 29 of 30 / 19 of 20

Of the 499 routing findings, 219 lie at the residency lines SRAM's south-west corner
(x = 62 to 70 um, y = 50 to 60 um), 184 are M4 shorts of wires routed over that
macro, which obstructs M4, and most of the rest lie south of it. They are the
global route's overflow over that column, which the detailed router could not clear.
The mutant draw left survivor 8 (``rtl/rop_slice_fence.sv`` line 62, the
``FENCE_WORK`` match stuck at 0 in the logic of ``fence_fell``) and survivor 104
(``rtl/rop_combine_age.sv`` line 91, ``append_valid`` stuck at 1 in bank 0's slot
update), both listed in runs/mutant_survivors.rst.

The top to its detailed route (run 71)
--------------------------------------

The top's global route ran from probe 72's tree on 7 threads (3 h 1 min), beside
the slice's ECO:

.. list-table:: Run 71's top at global route (SS, on the slice's tree-stage views)
   :header-rows: 1

   * - Step
     - Result
   * - Global route
     - 93 gcells over (M2 12, M4 25, M6 56); pin access 14 minutes, route 14
       minutes
   * - Slew repair
     - 468 slew and 7 capacitance violations, 134 cells resized, 369 buffers
       (22 minutes)
   * - Setup repair
     - 634 endpoints; ended at -382.6 ps, TNS -29.1 ns, on ``u_slice1/rsp_data[9]``
       (17 minutes)
   * - Hold repair
     - 1,023 endpoints from -78.7 ps, TNS -11.1 ns; ended at -25.8 ps, TNS
       -0.07 ns, on ``u_fill.read_address[105]`` SI (1 h 40 min)

The worst setup path at global route is one net of 263 um along the horizontal
channel, from a BUFx24 beside the L2 answer registers (x = 391.3 um) to slice 1's
``rsp_data[9]`` pin (x = 128.4 um), with no repeater on it. On the placed top the
same path met with 337 ps to spare, with a BUFx2 driving 49.3 fF at a slew of
641 ps. Why slew repair left that net without repeaters, and whether the range
table's flops in the horizontal channel (692 of 912 on this placement, design review
R10) take the room, was not worked out.

The top's detailed route started at 07:04 on 7 threads: 47,389 violations after
its first pass (1 h 16 min), 14,128 after its second, 13,379 after its third,
2,883 after its fourth and 1,301 after its fifth, at 10:30, when this record was
written.

Not run or not checked
----------------------

The top's detailed route was still running when this record was written, so its
final report, GDS, sign-off, the flat timing, the own checks and the hand-off views
of run 71 did not run, and the top of the mended RTL is not signed. Probe 72's tree
stage was taken into run 71 and not run a second time to compare. The setup round
of the slice's ECO was kept when 748fde5 changed its script, on the reasoning given
above, and was not run again under the new script. The smaller layer reserves were
tried in global route alone, not in the flow or the detailed route. Why the top's
slew repair left the 263 um net to slice 1 without repeaters was not worked out.
The twelfth round routed and signed run 71's top and ran its own checks and hand-off
views (runs/closure_twelfth.rst).
