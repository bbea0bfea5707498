Closure, fourteenth round (spacing faults that sign-off did not show, run 75)
==============================================================================

A full-die check of run 71's GDS found spacing faults on both levels that sign-off
had passed: M1.S.1, M2.S.1 and M3.S.1 gaps under 18 nm in the top's west strip
(x = 11 to 14 um, y = 49 to 57 um) and horizontal channel (228.2, 109.2 um), and
M2.S.1, M3.S.1, M4.S.1 and M5.S.2 gaps in the slice beside the residency lines
SRAM's south-west corner (x = 50 to 67 um, y = 26 to 57 um). Each of these places
is one where run 71's detailed router had left violations (routing rows of
signoff/pending). Sign-off's drc check had not shown them for two reasons:

* It runs the flow's KLayout deck on sampled 10 um windows of a large die (38 of
  the slice's 190).
* That deck's M1 to M3 spacing rules drop every marker that touches an edge of 36
  nm or less, and the end of an 18 nm wire is such an edge, so most gaps between
  plain wires give no marker (runs/own_checks.rst, "Metal and via gaps").

This round adds a check that measures every gap on the whole die, removes the
slice's global-route overflow that caused its faults, lets the detailed router run
longer, and routes the last violations again in a stage of its own. Run 75 is a
build of commit 1b6ec29's flow from an empty build folder on a new machine, the
slice with ``SLICE_ECO=0``. Its stages up to the detailed route ran before that
commit, with the same scripts and settings. The top's stage 5_6_fix, final report
and GDS ran later, at commits 1b6ec29 to b7674fa (see the top below).

The gap check
-------------

scripts/drc_gaps.drc measures each routing and via layer against its least spacing
in the euclidian metric, at any edge length (18 nm on M1 to M3, 24 nm on M4 and M5,
32 nm on M6 and M7, 18 to 45 nm on the vias), and line ends on one M4 to M7 track
against 40 nm. scripts/drc_gaps.sh runs it on a whole GDS in about a minute and a
half for the slice. It runs in ``make own-checks`` on both levels
(``drc_gaps_slice``, ``drc_gaps_top``), in each level's sign-off as an own deck,
and in CI on its good and bad cases. The kit's 848 cells give no marker.

The slice's column
------------------

Run 71's slice ended its global route with 1,381 gcells over in the residency lines
SRAM's column (runs/closure_eleventh.rst). The layer reserves that took a global
route alone to no overflow there, 0.30 on M2 and 0.05 on M4 in place of 0.40 and
0.15, are now in flow/scripts/slice_pre_grt.tcl.

.. list-table:: Run 75's slice, synthesis to detailed route (8 threads)
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to clock tree
     - 10 minutes
   * - Global route
     - no overflow on any layer (1 min 51 s), none after the repairs; setup -10.2
       ps and hold -84.9 ps in the repair's own view (hold on
       ``u_lookup.victim_way``, against a 10 ps margin); 20 minutes in all
   * - Detailed route, violations after passes 0 to 10
     - 21,292; 7,009; 6,328; 1,108; 369; 155; 108; 63; 44; 12; 10
   * - Detailed route, pass 29 (last)
     - 3 (45 minutes), all between a wire and the residency lines SRAM's
       obstruction at x = 65.651 um

The gap check passed on that GDS (17 rules, 0 markers, 86 s), and sign-off's drc
passed in its 38 windows with the own deck. Sign-off's routing check found the
three router violations:

.. code-block:: text

   fail rules/Lef58SpacingEndOfLine/M4: 1 ... _21899_ and inst:u_lookup.u_residency.u_lines.u_macro at 65.657 66.924 um
   fail rules/Metal_Spacing/M2: 1 ... inst:u_lookup.u_residency.u_lines.u_macro and net5676 at 65.657 67.311 um
   fail rules/Metal_Spacing/M4: 1 ... _21899_ and inst:u_lookup.u_residency.u_lines.u_macro at 65.657 66.924 um

Detailed routing
----------------

Both levels' detailed route now stops after 30 passes instead of ten. Only the
first passes are long: run 71's top went from 330 to 144 violations in its tenth
and last pass, and run 75's slice took 45 minutes for all 30.

The last violations (route_fix.tcl)
-----------------------------------

Stage 5_6_fix (flow/scripts/route_fix.tcl) follows the routed level, after the
post-route ECO where it runs. The nets that the router's last report names lose
their wires and are routed again with the rest in place, in a session of their own
(route_fix_droute.tcl), up to three times. As in the ECO, the router found no access
point on two pins of untouched nets (``u_queue.g_entry[3].entry[69]`` and
``u_queue.g_entry[6].entry[139]``, D), so a session that stops so starts again with
those pins' nets taken off as well.

Net ``net5676`` runs from a BUFx12f west of the residency lines SRAM to a load east
of it, so it must pass south of the macro. Every route of it put a V2 on the last M3
track before the macro's west edge (x = 65.637 um), whose M2 end lies 13 nm from the
macro's M2 obstruction. Routed again alone it came back there in three rounds (3,
then 1, 1 and 1 violations). With a keep-out 0.1 um wider than the marker it moved
0.13 um along the edge and came back as well. Each marker between a net and an
instance now gets a keep-out on its layer, a strip 0.1 um wide along the whole edge
of the instance that the marker touches, for that route only. A round without
keep-outs that leaves no fewer violations than it began with is dropped, and the
stage ends with the database before it (see the top below).

The stage then cleared run 75's slice in three rounds (34 minutes on 8 threads):

.. list-table:: Stage 5_6_fix on run 75's slice
   :header-rows: 1

   * - Round
     - Nets routed again
     - Violations after it
   * - 1 (two sessions, the first stopped on the two pins without access)
     - 4, with keep-outs along the residency lines SRAM's west edge on M2 and M4
     - 5, each a wire of another net within the keep-out strips
   * - 2
     - 2, without keep-outs
     - 0
   * - 3
     - none
     - 0

The violations after the first round lie against the keep-outs, which are gone once
the route ends, and the second round routed those two nets again without them.
The gap check passed on the slice's new GDS (0 markers, 97 s).

The slice's post-route ECO
--------------------------

The slice's post-route ECO (``SLICE_ECO=1``) ran on run 75's routed slice and was
stopped by hand in its setup round, so that the slice could be signed in this
round. Its route stopped three times on a pin without access (DRT-1231), one pin
each time, and its fourth session stood at 515 violations after ten passes,
against 10 after ten passes of the slice's own route. Run 75's slice is therefore
signed without the ECO (``make slice-final SLICE_ECO=0``), and its timing is that
of the global route's repair. ``SLICE_ECO`` now defaults to 0, so that ``make``
builds the slice that was signed.

Run 75's slice was signed at commit 1b6ec29 (6 threads, 16 minutes):
``SIGNOFF OPEN``, with routing, DRC and LVS passing where run 71 had failed them.

.. list-table:: The slice, run 71 and run 75
   :header-rows: 1

   * - Check
     - Run 71 (with the post-route ECO)
     - Run 75 (without it)
   * - Global route
     - 1,381 gcells over
     - none
   * - Routing
     - 436 router violations, 499 findings, 136 shorts
     - pass, no router violation
   * - LVS
     - 29 shorts
     - pass
   * - DRC (38 of 190 windows, and the gap check in run 75)
     - 26 findings in 3 rules
     - pass; no gap on the whole die
   * - Setup at SS
     - -85.2 ps, 552 endpoints
     - -54.3 ps, 684 endpoints (TNS -18.3 ns)
   * - Hold at FF
     - -63.2 ps, 6 endpoints
     - -64.5 ps, 8 endpoints (-37.7 ps at TT)
   * - Slew at SS
     - 10 pins over
     - 35 pins over, worst 432.3 ps
   * - Clock slew at TT, port register skew at SS
     - 244.8 ps on 34 pins; 67.6 ps on 231 registers
     - 116.9 ps on 65 pins; 127.2 ps on 59 registers

Sign-off wrote the slice's figures of run 75 to runs/signoff.csv (``--record``).

The top
-------

The top's pre-route stages repeat run 71's: its global route ended with 93 gcells
over (M2 12, M4 25, M6 56), 43 of them over the slices, 40 in the horizontal
channel, 7 in the vertical channel and none in the west strip, and setup repair
ended at -382.6 ps (TNS -29.1 ns) on ``u_slice1/rsp_data[9]`` as in run 71. The
west strip's router violations therefore come from the detailed route. Its cells
sit between y = 30 and 175 um at 75 to 90% of each 5 by 10 um bin, and the rows
above and below are empty. Giving each quad a quarter of the west edge (a probe,
not kept) moved the pins but not the cells, and added 11% of wire length at
placement.

Its detailed route ran all 30 passes on 7 threads beside the slice (3 h 2 min, peak
24.5 GB) and ended with 4 violations, against 144 after run 71's eleven passes:

.. list-table:: Run 75's top in detailed route (violations after each pass)
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 5
     - 48,072; 14,235; 13,343; 2,771; 1,285; 803
   * - 6 to 10
     - 551; 459; 327; 258; 93
   * - 11 to 20
     - 82; 82; 50; 50; 47; 40; 40; 40; 11; 9
   * - 21 to 29
     - 7; 7; 7; 7; 7; 5; 4; 4; 4

The four lie in the west strip at x = 13.2 to 13.4 um, y = 50.7 to 53.5 um, where
the full-die check had found run 71's M2 and M3 gaps: two shorts (M2 between two
signal nets, M3 between a signal net and VSS) and two M3 spacing faults to VSS.

Stage 5_6_fix on the top
------------------------

Stage 5_6_fix took the wires off the five signal nets of the four violations. Its
first session stopped ten minutes in on a pin without access
(``u_west.g_port[3].held_data[16]``, SE); the second, with that pin's net taken
off as well, ran up to the router's 30th iteration on 8 threads (25 passes, the
router skipping the other iterations; 1 h 9 min, peak 24.6 GB). Every pass sweeps
the whole top, and the first two took 17 and 18 minutes:

.. list-table:: Stage 5_6_fix on run 75's top, round 1 (violations after each pass)
   :header-rows: 1

   * - Passes
     - Violations
   * - first ten
     - 236; 72; 52; 31; 29; 29; 6; 6; 2; 1
   * - other fifteen
     - 1 in each

The one left is an M3 gap of 3 nm between ``_17883_`` and VSS at (13.427, 50.760)
um. There a VSS via stack from the M2 rail to the M5 stripe at x = 13.38 um has an
M3 pad 90 nm wide (x = 13.335 to 13.425 um), which covers two M3 tracks and comes
within 3 nm of the third. ``_17883_`` runs from an OA211x2 two rows below the
rail to an input of an OR2x2 whose access via lies just east of the stack (x =
13.473 um), and crosses the rail on that third track.

Two second rounds were tried on round 1's database and stopped by hand:

* routing ``_17883_`` again alone, as route_fix.tcl did then: the gap was still
  there after the first pass (18 minutes);
* taking the wires off every signal net on a pin of an instance within 1 um of the
  gap as well (103 nets, a rule of commit e4a5aab): 1,493 violations after the
  first pass and 16 after 21, so that rule is out again.

route_fix.tcl now drops a round without keep-outs that leaves no fewer violations
than it began with and ends with the database before it (commit b7674fa). Run
75's top continues from round 1's database: the stage's output is that database,
and its second round under the present script, which routes ``_17883_`` alone and
keeps the result only if it has no violation, was not run to its end.

The top's final report and GDS then ran on 14 threads (9 minutes).

The top's GDS
-------------

The gap check on the top's new GDS (6 min 16 s) found 3 markers, where run 71's
GDS had M1, M2 and M3 gaps in the west strip and the horizontal channel:

.. code-block:: text

   GAP.M3  2  (13.4265, 50.7600), both edges of the router's last violation
   TIP.M5  1  (126.9720, 112.4400)
   drc_gaps: FAIL (3 markers: GAP.M3 2, TIP.M5 1)

No M1 or M2 gap is left, and none in the horizontal channel, where run 71 had one
at (228.2, 109.2) um. The TIP.M5 marker lies 0.11 um inside slice 0's south edge:
the top's ``net12836`` comes up on M5 at x = 126.96 to 126.984 um and goes to M6
through a VIA56 whose M5 end is at y = 112.427 um, 26 nm below the M5 end of one
of the slice's own VIA45s on the same track (the kit's M5.S.2 asks 40 nm between
line ends). The router does not see that rule against the slice's abstract, and
its report is clean there, so stage 5_6_fix cannot find it. Keeping the top's vias
out of a band inside each slice's edge, or an obstruction in the slice's abstract
there, would mend it; neither was run.

The top's sign-off (run 75)
---------------------------

Sign-off ran every check on run 75's final top with the routed slice's views (13
threads, 24 minutes) and wrote the top's figures to runs/signoff.csv
(``--record``). Its verdict was ``SIGNOFF FAIL``, and the one failed check was
LVS, for its pending row alone: LVS found nothing, so the row is removed. Run
again with the rows as they are now (12 threads, 28 minutes), it gave ``SIGNOFF
OPEN``: 23 checks passed, and routing, DRC, slack, clocks, electrical and the
slice's verdict are open, with the same figures.

.. list-table:: The top, run 71 and run 75
   :header-rows: 1

   * - Check
     - Run 71
     - Run 75
   * - Router violations left
     - 144 after 11 passes
     - 1 after 30 passes and stage 5_6_fix
   * - Routing at sign-off
     - 145 findings, 40 shorts
     - 1 finding, the M3 gap at (13.427, 50.760) um
   * - LVS
     - 18 shorts, VDD to VSS among them
     - pass
   * - DRC (sampled windows; whole die by the gap deck)
     - 37 findings in 5 rules, most in the west strip
     - M5.S.2 2 markers at (126.97, 112.44) um; gap deck GAP.M3 2, TIP.M5 1
   * - Setup at SS
     - -223.7 ps, 555 endpoints (TNS -18.6 ns)
     - -227.1 ps, 519 endpoints (TNS -17.7 ns), on ``u_slice1/rsp_data[9]``
   * - Hold at FF
     - -28.7 ps, 113 endpoints
     - -35.2 ps, 235 endpoints (-22.5 ps at TT, -4.3 ps at SS)
   * - Slew at SS
     - 816 pins over, worst 658.6 ps
     - 804 pins over, worst 659.7 ps
   * - Clock slew at TT; port register skew at TT and FF
     - 74.0 ps on 5 pins; 49.7 and 55.3 ps
     - 77.4 ps on 5 pins; 51.5 and 57.1 ps on 7 registers
   * - Power, TT
     - 269.4 mW
     - 264.3 mW

Timing, slew and clocks are those of the global route's repairs, as in run 71,
since the top's post-route ECO is not in ``make signoff``. The routing view of the
final report is runs/pictures/rop_write_run75_route.png, and the slice's is
runs/pictures/rop_slice_run75_route.png (each scaled to 1,100 pixels and 64
colours by ImageMagick's ``convert``).

What was not run
----------------

* Stage 5_6_fix's second round on the top under the present route_fix.tcl, which
  routes ``_17883_`` alone and keeps the result only if it leaves no violation: a
  clean build runs it, and this round took round 1's database as the stage's
  output.
* A fix for the two places left on the top (the M3 gap beside the VSS via stack
  and the M5 line ends at slice 0's edge).
* The slice's post-route ECO to its end. ``SLICE_ECO`` now defaults to 0, so
  ``make`` builds the slice that was signed; route_eco.tcl was not changed to take
  every pin without access that a session names, as route_fix.tcl does.
* The own checks other than the gap check, flat timing and the hand-off views of
  run 75.
* The flow's whole KLayout deck on the whole die of either level: sign-off ran it
  on its sampled windows (38 of the slice's 190, 194 of the top's 968), and the gap
  check covers only the spacing rules named above.
* The keep-outs of route_fix.tcl were tried only beside the residency lines SRAM's
  west edge, on M2 and M4.
