Closure, tenth round (runs 71 to 73)
====================================

The machine was replaced between sessions again, and every build went with it. This
round mends three RTL defects that were found by driving the ports, and two checks
that could not fail (below). Run 71 is ``make signoff`` of the mended design on a
clean clone in a build folder that started empty. Probe 72 builds the top's tree and
global route on run 71's placed top with the slice's tree-stage views, beside run
71's slice, while the top's own flow waits for the routed slice. Probe 73 places the
same slice with the placer's routability mode off.

Run 71 started at 22:48 on a clone of commit 2a4aba5 with the working changes that
then landed unchanged as commits 60b26ce (floorplan check and top placement),
0876180, b500756 and 3f95462 (RTL) and the CI change of 32fb097, which no flow step
reads. The RTL, flow and check files of the clone are the same as at commit 3f95462.
The slice ran on 8 threads and the top's synthesis and placement beside it on 7.

The defects and their tests
---------------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Test that failed before the mend
     - Mend
   * - A fill beat with a read's ID, one cycle before ``fill_arvalid`` rose or while
       the read waited with ``fill_arready`` low, was taken as that read's response
     - miss run, section ``fill_early`` (also ``+test=fill_early``): 12 of 18 cases
       dropped the quad as unmapped; beats two and three cycles early were ignored
     - 0876180: the outstanding bit of an ID is set at the AR transfer
   * - A translation miss compared one cycle behind a hit in the same set replaced
       the way just hit
     - slice bench, ``lru_neighbour``: at a gap of 1 the last quad on A missed
       again; gaps 2 to 8 passed
     - b500756: the victim is the other way of a cycle-5 hit in the same set
   * - A rise of ``fence_req`` after an early fall, once the walk had ended, got no
       walk
     - slice bench, ``fence_rerise``: ``fence_done`` 10 to 39 cycles after the
       second rise, and the last quad hit a stale line
     - 3f95462: the fence goes back to FENCE_DRAIN when the work ends with
       ``fence_req`` high after a fall
   * - The top's floorplan check read OPEN on any failure, and its status was
       ignored at placement
     - a copy of run 71's placed top with the east slices 4.32 um further east
       (runs/own_checks.rst)
     - 60b26ce: the descriptor tables have a verdict and a pending row of their own
   * - CI's early run of the top read no Liberty of the slices
     - tests/cases/top_exception_no_path.sdc passed the early run with a note
     - 32fb097: the early run takes the placed slice's views, and the same input
       fails ``exceptions: 1 of 3 exceptions match no path``

A false path to ``u_slice*/blk_ready`` with no comment fails the early run's
``reasons`` item with and without the slice's views. With a written reason it passes
the early run either way, since the early run only notes that such an exception
needs a proof; only the whole run judges that. With the views the early run now
counts 4 excepted endpoints for it, against none.

The CI trial of 32fb097 drew two control mutants in the new fence flag (survivors 99
and 103, runs/mutant_survivors.rst). The top never lowers ``fence_req`` early, so
its testbench cannot reach them; the slice bench's ``fence_abort`` and
``fence_after_abort`` (b85cbd3) kill both when they are made by hand.

Run 71: the slice to global route
---------------------------------

The mends add a set compare and a flag to the slice's netlist, and its placement
came out as unlike run 63's as the one-hot trials of the ninth round did. Global placement ran
its routability mode for 1,489 of 1,842 iterations, could not reach its target and
went back to its least congested state, with 220.6 mm of wire (run 63: 204.8 mm at
iteration 808). Global route ended 1,381 gcells over (run 63: none), 754 on M2 and
615 on M4, nearly all of them over and beside the residency lines SRAM
(x = 60 to 90 um, y = 56 to 99 um). That macro's pins are on its east edge, and the
13 um gap to its west holds the tag SRAM's pins.
Setup repair there still ended better than run 63's:

.. list-table:: The slice at global route, after its repairs (SS)
   :header-rows: 1

   * - Item
     - Run 63 (03fb007)
     - Run 71 (3f95462)
   * - Wire after global placement
     - 204.8 mm
     - 220.6 mm
   * - Gcells over
     - 0
     - 1,381
   * - Setup after repair
     - -116.9 ps, TNS -48.1 ns
     - -88.8 ps, TNS -33.2 ns (``u_combine.g_bank[0].u_age.slot[1][25]``)
   * - Hold after repair
     - (not recorded)
     - -12.1 ps against a 10 ps margin on one translation LRU scan link
       (``lru[234]``), 718 endpoints at the start
   * - Time (8 threads, beside the top and the CI trials)
     - (not recorded)
     - 1 h 57 min: route 20 min, slew repair 20 min, setup 30 min, hold 35 min

Run 71: the routed slice
------------------------

The detailed router took 1 h 26 min on 8 threads for its ten passes, and the
post-route ECO's first extraction read the routed slice:

.. list-table:: The routed slice before the post-route ECO (the ECO's extraction, SS)
   :header-rows: 1

   * - Item
     - Run 63
     - Run 71
   * - Router violations after ten passes
     - (not recorded)
     - 179 (27,583 after the first pass, 957 after the fourth)
   * - Setup
     - -124.3 ps, TNS -101.3 ns
     - -124.1 ps, TNS -44.4 ns
   * - Hold
     - -27.8 ps
     - -31.4 ps
   * - Slew and capacitance violations
     - 183
     - 63

The ECO's setup round then split clock leaves and clocked late gates later, and its
setup repair ended at -55.6 ps in its own view (TNS -0.15 ns, 7 endpoints, the worst
at ``u_lookup.u_translation.lru[234]`` D), with 415 cells new, resized, moved or
removed and the wires of 7,472 nets taken off with their neighbours'. Its first
route session stopped on a pin without access
(``u_combine.stage6_data[102]`` SE, ``DRT-1231``) after two passes (35,358 and
6,261 violations); the stage took that net off and started a second session, as it
is built to, which was still routing when this record was written at 03:45. The
hold round, the slice's views, both sign-offs, the top's tree and routing and the
own checks had not run then, so no figure of this round is signed.

.. figure:: pictures/rop_slice_run71_route.png

   Run 71's routed slice with its fill, cell outlines drawn by
   scripts/layout_picture.sh from 5_3_fillcell.odb: the four lookup SRAMs along
   the north edge, the residency lines SRAM the widest of them, and the combine
   SRAMs east of the centre.

Probe 72: the top's tree on the slice's tree-stage views
--------------------------------------------------------

Probe 72 copied run 71's placed top and built its tree and global route on 7
threads with the slice's views after its tree (``ROP_SLICE_VIEWS`` at views_4_cts),
while the slice was still in global route. It was stopped during slew repair at
global route, to give the CI trial and the slice's detailed route their threads,
and its global route step was run again from the tree once those had ended.

.. list-table:: The top's tree stage, run 63 (routed slice's views) against probe 72
   (tree-stage views)
   :header-rows: 1

   * - Item
     - Run 63
     - Probe 72
   * - Delay buffers cut; latest top group
     - 111; 715.0 ps (slices 703.4)
     - 81; 677.8 ps (slices 665.8)
   * - Setup after the tree stage's repair
     - -177.1 ps
     - -93.1 ps (``u_egress1.g_slice[0].u_hold_gate`` enable)
   * - Hold repair at the tree stage
     - 2,128 endpoints, 4,484 buffers
     - 2,628 endpoints, 5,366 buffers
   * - Skew between the clocks at the crossing, SS / FF
     - 41.4 / 17.6 ps
     - 35.1 / 24.5 ps
   * - Gcells over at global route
     - 94
     - 93 (M2 12, M4 25, M6 56)
   * - Setup after global route's repair
     - -205.5 ps, TNS -3.0 ns
     - -382.6 ps, TNS -29.1 ns (``u_slice1/rsp_data[9]``, a miss response into
       the slice)
   * - Hold repair at global route
     - from 1,719 endpoints at -103.3 ps
     - from 1,023 endpoints (running when this record was written)

The slices' latest port register group read 665.8 ps on run 71's tree-stage views
against 703.4 ps on run 63's routed views, so the probe's figures are not those that
run 71's top will read from its routed slice.

Probe 73: the slice placed without the routability mode
-------------------------------------------------------

Run 71's global placement spent most of its iterations in the routability mode and
ended with more wire than run 63's, so probe 73 placed the same RTL with
``GPL_ROUTABILITY_DRIVEN = 0`` (``make slice-place``, 7 threads) to see whether that
mode caused the congestion. Both placed databases were then routed globally alone
(no tree, no repair) with the flow's layer adjustments (M2 0.40, M3 0.22, M4 and M5
0.15) and 30 congestion iterations:

.. list-table:: Placed slice of the same RTL, global route alone
   :header-rows: 1

   * - Item
     - Run 71 (routability mode on)
     - Probe 73 (off)
   * - Global placement iterations
     - 1,842
     - 402
   * - Wire after detailed placement
     - 223.8 mm
     - 215.5 mm
   * - Gcells over
     - 266 (M2 48, M4 209), spread south of the residency lines SRAM
       (x = 60 to 80 um, y = 0 to 56 um)
     - 1,152 (M2 803, M4 339), over and beside the residency lines SRAM
       (x = 60 to 90 um, y = 56 to 99 um)

The routability mode does keep the congestion down, so it is not the cause, and it
stays on. Run 71's own global route, after the tree and its buffers, had its
overflow over the residency lines SRAM as probe 73 has without the tree. Why
overflow is counted on M2 and M4 over that macro, which blocks those layers, and why
run 63's placement of nearly the same netlist had none, was not worked out. The cause
was found later and is in runs/closure_eleventh.rst.

Not run or not checked
----------------------

Run 71 had not finished when this record was written, so the mends are not yet
signed at either level, and the figures of runs/signoff.csv and the pending rows
are still those of runs 32, 33 and 63. The top's floorplan check with the tables
apart ran on run 71's placed top only, not on a final top. The cause of the slice's
overflow over the residency lines SRAM was not found. Probe 72's setup at global
route rests on the slice's tree-stage views, whose port timing the routed views
will change, and its worst path (a miss response into a slice) was not read.
