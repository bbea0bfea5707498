Closure, ninth round (runs 63 to 68)
====================================

The machine was replaced between sessions, and the build folder of runs 53 to 62
went with it. Run 63 is ``make signoff`` on a clean clone in a build folder that
started empty, the first in the order where the top's tree waits for the routed
slice's views. Runs 64 to 67 build the top's tree again on run 63's placement to
read where its insertion delay comes from, and run 68 takes the slice from
synthesis to global route with the combine buffer's entry ahead kept one-hot.

Run 63 started at commit 03fb007 at 08:06, whose post-route ECO routes each try in a
session of its own (below). While the slice routed, the clone was brought to commit
4c7d479, which cuts the tree builder's delay chains at the top (below); that commit
changes only flow/scripts/top_post_cts.tcl, which no slice stage and no stage of
the top before its tree reads, so the content stamps redid nothing that had run.
The slice ran on 8 threads and the top's placement beside it on 7.

``make signoff`` stopped at 11:07, 3 hours after its start, with the slice routed
and its views written, because the floorplan check that ``top-place`` runs on the
placed top failed on the descriptor tables outside their strips (design review
R10, open in signoff/pending: 787 of the 912 range-table flops outside the west
strip, all 768 base-table flops outside the east strip). That check stopped the
flow; the own check floorplan_top judges the same thing on the final top at the end
of ``make signoff``. From commit fa9d91a the check on the placed top is read and
does not stop the flow. The clone was brought to fa9d91a and ``make signoff`` run
again in the same build folder at 11:35; its content stamps left the routed slice,
its views and the top's placement as they were, and it went on with the slice's
sign-off (6 threads) beside the top's tree and routing (9 threads).

The ECO's route in a session of its own
---------------------------------------

The ECO's detailed route stopped on pins without access (``DRT-1231``) in runs 19,
42, 53, 59 and 61, each time on an untouched cell beside a changed one, and the
route then started again in the same session with that pin's net unrouted. Every
route that ran after such a stop in its session ended far from clean: run 42's
whole-level route left 848 violations, run 59's setup round held at 10,420 after two
restarts, and run 61's hold round had not ended after two. The routes that ran first
in their session ended with 7 to 31.

From commit 03fb007 the ECO writes the repaired database with its new guides and
the touched nets unrouted, and a new session (flow/scripts/eco_droute.tcl) loads,
routes, fills and writes it. When that session stops on a pin without access, the
ECO takes that pin's net off, writes the database again and starts another session,
up to six times, and only then routes the whole level again. On the flow's gcd
design (asap7, hold round with a 45 ps margin: 22 hold buffers, 327 nets taken off)
the route session ended with no violation, and with a first session made to stop on
a named pin it took that net off and routed clean in the second.

In run 63 neither round's route stopped on a pin:

.. list-table:: Run 63's post-route ECO (the ECO's own extraction, SS)
   :header-rows: 1

   * - Item
     - Setup round
     - Hold round
   * - Start
     - routed slice: setup -124.3 ps, TNS -101.3 ns; hold -27.8 ps; 183 slew and
       capacitance violations
     - setup round's result
   * - Changes
     - 7 leaves split, 52 gates clocked later (128 buffers), 101 port registers
       on earlier leaves; slew repair (54 buffers, 13 resized); setup repair ended
       at -35.7 ps, TNS -0.3 ns, 26 endpoints (994 resized, 25 cloned)
     - 1,165 hold endpoints, ended at +8.4 ps (2 buffers)
   * - Cells changed, and nets taken off with their neighbours'
     - 958 cells, 10,598 nets
     - 531 cells, 5,637 nets
   * - Route
     - one session, 26,888 violations after the first pass and 87 after the
       tenth and last (52 minutes on 8 threads)
     - the first session stopped in its third pass on a pin without access
       (``u_evict.g_slot[2].slot[79]`` D); the second, with that net taken off,
       went from 15,421 violations to 42 in ten passes (29 minutes)
   * - Extracted result
     - setup -89.6 ps, TNS -13.1 ns; hold -77.2 ps; 102 slew and capacitance
       violations
     - setup -89.1 ps, TNS -14.1 ns; hold -3.1 ps; 101 slew and capacitance
       violations

Against run 59, whose setup round ran on run 53's routed slice (the same database
as run 63's, since the slice's flow repeats to the digit at 8 threads: global
route's setup repair ended at -116.9 ps and TNS -48.1 ns in both, as in run 53), the setup
round's extracted result is 17.3 ps better at its worst endpoint and 23.5 ns better
in TNS (run 59: -106.9 ps, TNS -36.6 ns), and its route ended with 87 violations
where run 59's held at 10,420. The hold round's stop on a pin came in its third
pass, not at the start as before, and the new session routed it to the end.

The slice's sign-off (run 63)
-----------------------------

Sign-off ran every check on run 63's final slice (6 threads, 15 minutes):
``SIGNOFF FAIL``, 21 checks passed (lock, placement, grid, size, structure, design,
equiv, crossings, parasitics, corners, exceptions, constrained, sdc, bench, power,
macros, coverage, IR drop, gate-level simulation, rtl, mutants), DRC and LVS failed,
and slack, clocks, electrical and routing are open.

.. list-table:: The slice at sign-off, run 59 (ECO on run 53's routed slice) against
   run 63 (make signoff)
   :header-rows: 1

   * - Item
     - Run 59
     - Run 63
   * - Setup at SS
     - -109.4 ps, 1,158 endpoints, TNS -38.6 ns
     - -89.1 ps, 591 endpoints, TNS -13.9 ns (the residency tag SRAM's read data
       to ``u_lookup.stage4_bit_high[1]``)
   * - Hold
     - met at every corner (+4.6 ps)
     - -3.1 ps at FF on 2 endpoints (translation LRU scan links,
       ``u_lookup.u_translation.lru[212]`` to ``lru[214]``)
   * - Slew at SS
     - 62 pins over, worst 553.9 ps
     - 92 pins over, worst 577.7 ps (``_35170_/A``); 73 at TT, 79 at FF
   * - Clock slew at TT; port register skew at SS
     - 190.2 ps on 88 pins; 85.1 ps on 234 registers
     - 168.7 ps on 88 pins; 90.5 ps on 197 of 1,390 registers (both on
       ``u_lookup.u_translation.lru``)
   * - Routing (sign-off's check)
     - 14 shorts at the residency lines SRAM's south-east corner
     - 42 findings, 16 of them shorts; 38 at that corner (x = 82.0 to 83.3 um,
       y = 55.2 to 57.7 um), three more up the macro's east edge to y = 62.0 um,
       and one M2 spacing at x = 65.7 um, y = 60.1 um beside the same macro
   * - LVS; DRC
     - not run
     - 10 shorts (``VSS`` to ``clknet_leaf_16_core_clk_regs`` among them); 6 DRC
       findings on M4 at the same corner (M4.AUX.3, M4.S.1, M4.S.2)
   * - Power at TT; IR drop
     - not run; pass
     - 58.4 mW; pass

Setup at SS is the best a routed slice has signed since run 40 (-87.7 ps), on half
the endpoints of run 59, and it rests on the same placement and tree as runs 53 and
59. The LVS shorts and DRC findings are the router's violations at the residency
lines SRAM's south-east corner, which the slice's sign-off had not run since the
release run; their pending rows are new.

.. figure:: pictures/rop_slice_run63_route.png

   Run 63's slice after the ECO, as the flow's final report draws it (scaled to
   1,100 pixels and 64 colours with ImageMagick). The lookup macros stand along the
   north edge of the west half, the combine macros east of the centre.

The top's delay chains (runs 64 to 67)
--------------------------------------

Run 64 built the top's tree on run 63's placement with the flow's settings and the
slice's tree-stage views, and stopped before hold repair, to read the clock paths
(3 threads). The tree builder split ``core_clk`` at the port into the slices' tree
and a register tree, and put 189 BUFx12 delay buffers on the branches above the
top's registers to match the slices' pins plus their Liberty insertion (the
slice's latest flop, 330.1 to 373.4 ps at SS in these views, against its port
registers' mean of 295.7 ps). Before the register groups were brought into step,
the top's groups reached 846.9 ps at SS and the slices' port registers 667.6 to
693.0 ps:

::

   u_fill.ar_space CLK, 945.6 ps after stepping:
     port core_clk -> delaybuf_176 ... delaybuf_188 (13 buffers, 238.9 to 550.8 ps)
       -> clkbuf_regs_0 575.1 -> four register tree levels -> 749.1
       -> wire15055 792.9 -> three clock_step buffers -> leaf 944.9
   u_slice0/core_clk, 559.5 ps after stepping:
     port core_clk -> clkbuf_0 191.0 -> three levels -> leaf 391.5
       -> six clock_step buffers -> 559.5

So every slice was delayed by six buffers of its own, on the part of the tree that
paths between a slice and the top do not share, and the whole tree stood 154 ps
later than the slices needed. Run 65, the same with ``-no_insertion_delay``, built no
chains, and the top's groups then spread from 385.6 ps (ungated leaves) to 686.2 ps
(the west ports' stage gates, 256 flops each), which stepping would have closed
with up to 15 buffers at each ungated leaf, so that is not the way.

From commit 0ff7392 the top's post-tree step takes the chain buffer nearest to the
latest top group out, one at a time, while that group is later than the slices'
latest by more than half a buffer and has a chain buffer above it. Run 66 stopped
that search after any five removals in a row that left the latest group as late;
run 67 is the committed search, which stops only when the same group stays the
latest without coming earlier.

.. list-table:: The top's tree on run 63's placement, tree-stage slice views, SS,
   before hold repair
   :header-rows: 1

   * - Item
     - Run 64 (flow)
     - Run 66 (first search)
     - Run 67 (committed search)
   * - Chain buffers taken out
     - none
     - 73
     - 88
   * - Latest top group before stepping; latest slice
     - 846.9 ps; 693.0 ps
     - 731.6 ps; 693.0 ps
     - 701.4 ps; 693.0 ps
   * - Stepping buffers
     - 857
     - 623
     - 623
   * - Clock at ``u_slice0/core_clk`` after stepping
     - 559.5 ps (six stepping buffers)
     - 430.1 ps (one)
     - 397.3 ps (none)
   * - Skew between ``core_clk`` and ``ctrl_clk`` at the crossing, SS / FF
     - 83.6 / 27.1 ps
     - 77.0 / 22.0 ps
     - 101.9 / 30.4 ps
   * - Time of the post-tree script
     - 107 s
     - 670 s
     - 795 s

The tree's target comes down by 145.5 ps, and each register pair between a slice
and the top has that much less uncommon clock path for the 5% derates to act on
(about 15 ps at SS on the pair). The skew between the clocks at the crossing came
out 18 ps worse in run 67 at this stage; the ``ctrl_clk`` root delay is set
after the chains are cut, and why it lands further from the middle was not read.

The top's tree in run 63
------------------------

Run 63's top tree is the first built with the chain cut, on the routed slice's
views. The slice's port registers sit at a mean of 306.1 ps at SS in those views
(188.7 ps at FF).
The cut took 111 chain buffers out, the latest top group came from 917.9 ps to
715.0 ps against the slices' 703.4 ps, and 607 buffers brought the 345 groups into
step (the post-tree script took 942 seconds).

.. list-table:: The top after its tree, run 56 (run 53's slice views) against run 63
   :header-rows: 1

   * - Item
     - Run 56
     - Run 63
   * - Register groups at SS; step buffers
     - 964.0 ps; 768
     - 716.4 ps mean at the top's flops (694.9 to 739.6 ps); 607
   * - Clock at the slices' pins, SS
     - not recorded
     - 397.3 to 422.7 ps
   * - Setup after the tree stage's repair
     - -122.2 ps, 407 endpoints
     - -177.1 ps on ``scan_out[2]``, 16 endpoints left
   * - Tree stage's hold repair
     - 3,602 endpoints, 8,165 buffers, ended at +0.0 ps
     - 2,128 endpoints, 4,484 buffers, ended at +0.008 ps
   * - Skew between the clocks at the crossing, SS / FF
     - 58.1 / 34.2 ps
     - 41.4 / 17.6 ps
   * - Gcells over at global route
     - 65 (run 60)
     - 94
   * - Clock arrivals at global route against the tree, median / one pin in ten
     - 27.6 / 51.9 ps
     - 33.6 / 101.8 ps
   * - Setup repair at global route (the flow's own step)
     - -271.1 to -291.4 ps, TNS -29.5 ns, 655 endpoints left (``scan_out[8]``)
     - -246.4 to -205.5 ps, TNS -3.0 ns, 123 endpoints left
       (``u_crossbar.g_slice[3].has_credit``), 7 minutes
   * - Hold repair at global route, start
     - 1,435 endpoints from -215.7 ps, TNS -31.3 ns
     - 1,719 endpoints from -103.3 ps, TNS -56.3 ns

The insertion at the top's registers is 248 ps lower than run 56's, hold repair
after the tree needed about half the buffers, and the skew between the clocks at the
tree stage came nearer to its limit of 30 ps. Setup after the tree stage's repair
is worse, on a scan output, and the clocks at global route spread further from the
tree than in run 56; neither was read further. At global route, setup repair ended
86 ps better than run 56's and with a tenth of its TNS. Hold repair there starts
from a worst miss half as deep but on more endpoints; it was still running when
this record was written (run 60's took 99 minutes), and the session's end stops
run 63 there, with no routed top and no top sign-off.

The combine buffer's entry ahead, one-hot (runs 68 to 70)
----------------------------------------------------------

In run 63's routed slice before the ECO (OpenSTA at SS alone on the ECO's
extraction of the routed database), 1,145 of
the 1,799 setup misses and 73.1 ns of the 103.9 ns TNS started at
``u_combine.stage7_entry``, the index of the entry that the quad ahead allocated:

::

   u_combine.stage7_entry[3]$_DFF_P_/QN  ->  u_combine.close_entry[2]$_DFF_P_/D  -124.34
     launch clock 368.1 ps (stage-7 gate, three BUFx12 levels), capture 306.0 ps
     457.9  stage7_entry[3] QN (SDFHx1)      728.5  after the index decode (5 cells)
     1302.5 data arrival, 1178.2 required

Cycle 6 decodes that index against all 48 entries for the bypass (``ahead_entry``)
ahead of the target vector, the hit and the allocation decision, and the decode
takes 270 ps from the register's clock to the decoded vector. The bypass is taken
only after an allocation, so a one-hot copy of the allocated entry, registered
beside the index, serves it with one AND gate an entry. This was built outside the
flow, with an assertion that the copy equals the decoded index whenever the bypass
is taken. The slice's bench passed 15 of 15 with the same figures (latencies 8 and
8), and with the assertion turned round (its equality made an inequality) it failed 6
of 15, so the assertion is reached.

Run 68 took that slice from synthesis to global route on 4 threads with the
allocation decode shared between the bypass copy and each entry's own allocate
signal; its placement came out with 5% more wire (HPWL 213.6 against 204.8 mm
after global placement, 1,033 iterations against 808), global route ended 1,511
gcells over (run 63: 0), and setup repair there stood at -148.1 ps and TNS
-130.5 ns when it was stopped. Run 69 repeated it on 8 threads and placed it to the
same wire length at the same iteration, with the same 1,511 gcells over, so the
placer does not depend on the thread count and the difference is the netlist's.
Run 70 kept each entry's allocate signal decoded from the index, as before, and
added only the 48 registers: 33,952 instances in the synthesized netlist against
34,476, HPWL 215.5 mm, 1,135
gcells over, and setup repair at global route ended at -369.8 ps, TNS -167.5 ns
(run 63: -116.9 ps, -48.1 ns), led by the lookup stage.

On the global route databases with placement parasitics, the worst slack through
the combine buffer's cycle-6 registers went from 30.8 ps (``stage7_entry``) in run
63 to 81.3 ps (``stage7_entry``) and 91.9 ps (the one-hot copy) in run 70, and
through ``stage6_match`` from 55.9 to 108.2 ps, so the change does what it was made
for; but each netlist placed differently enough to swamp it elsewhere, and the
placement with which runs 48, 53 and 63 reached their figures is not reproduced by
a changed netlist. The change is not in the RTL. Why a small change in the combine
buffer's netlist moves the whole slice's placement this far was not read.
