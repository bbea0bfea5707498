Closure, thirteenth round (the top's post-route ECO on run 71)
===============================================================

This round runs the top's post-route ECO (``ROP_ECO=1``, flow/scripts/route_eco.tcl
with top_eco.tcl) for the first time, as run 74, on run 71's routed top. Run 71's
top and slice are unchanged and stay the signed record (runs/closure_twelfth.rst).

Run 74's clone and build
------------------------

Run 74 is a clone of the repository in which run 71's build folder (both levels,
with the slice's sign-off) was copied with its dates. Each attempt below ran at the
commit named, with ``NUM_CORES=14``. The first two attempts started with
``make top-route ROP_ECO=1``. That target first wrote the routed slice's three views
again, because the view rules took their script and constraints by date and a new
clone gives every file a new date; the views came out the same bytes apart from the
SPEF's date line. Commit 6127300 makes those rules count the script and constraints
by content (stamp ``view_inputs``), as every stage does. For the second attempt
that stamp was written by make in run 74's build and then given a date before the
views by hand, so that the views, already rewritten once, were not written again.

From the third attempt the top's ECO ran by the two commands of flow/top.mk's
recipe, called by hand (the script is kept with the run, not in the repository),
and not through make: route_eco.tcl had changed, so the slice's ECO stamp asked for
the slice's ECO again (about six hours), and make started it, which was stopped
before it wrote anything. The slice's rounds do not read the lines that changed
(the top's hooks), so run 71's slice stands for run 74.

The attempts
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - What happened
   * - 17240ca (flow as at 4170ae6)
     - The clock step found none of the tree stage's 24 ``ctrl_clk`` root buffers,
       because ``insert_buffer`` adds a number of its own to the name asked for.
       Its loop variable ``round`` overwrote route_eco.tcl's, so the setup round
       ran hold repair alone (113 endpoints, 100 buffers) and no slew or setup
       repair. Stopped in its detailed route.
   * - c86973a
     - The buffers found by prefix, the script in a namespace of its own. One root
       buffer out: ``ctrl_clk`` from 21.4 ps late to 2.6 ps early against the
       middle of the core registers at the crossing, skew 54.8 to 28.0 ps slow and
       30.8 to 20.0 ps fast, on the routed parasitics. Slew repair put 183 buffers
       in 327 nets. Setup repair took 460 endpoints to 16 but could not buffer the
       263 um net to slice 1's ``rsp_data[9]`` (RSZ-0075) and ended there at
       -216.4 ps. Stopped in its detailed route.
   * - ccc7943
     - Repeaters on wires over 230 um, with the level's edits moved after the
       start of the incremental route. The timing update after the clock edit then
       stopped the incremental route (GRT-0703). Stopped.
   * - 9cd7e50
     - The clock edit ahead of the incremental route again, the long wires after
       it (top_eco_wires.tcl). Described below.

Two probes on run 71's routed top chose the wire limit (repair_design alone on the
extracted top, the net's path on estimated parasitics after it). With 150 um it
found 1,007 long wires and put 1,387 buffers in 1,087 nets; that probe ran without
the flow's don't-use list and used HB1xp67 cells, so only its counts were used. With
230 um and the don't-use list it found 128 long wires and put 415 buffers in 393
nets, slew repair included, and the path to ``rsp_data[9]`` met with 401.0 ps to
spare. The repair's own note puts the wire length of least delay at 173 um, so
limits under that add delay.

The setup round at 9cd7e50
--------------------------

.. list-table:: Run 74's setup round
   :header-rows: 1

   * - Step
     - Result
   * - Extraction of run 71's routed top
     - setup -222.2 ps, TNS -19.4 ns, hold -28.7 ps; 857 slew and capacitance
       misses
   * - ``ctrl_clk`` root
     - one buffer out; skew at the crossing 28.0 ps slow and 20.0 ps fast
   * - Long wires and slew
     - 128 long wires and 386 slew misses: 415 buffers in 393 nets and 106 cells
       resized; a second slew pass found 137 misses and added no buffer and resized no cell
   * - Setup repair (at most 1,000 moves)
     - 459 endpoints to 15, worst from -222.2 ps to -214.4 ps, on ``scan_out[0]``,
       endpoint TNS from -14.6 ns to -1.0 ns on the repair's own view (440 cells
       resized, 2 buffers, 1 clone, 33 pin swaps; 2 minutes)
   * - Nets routed again
     - 856 cells new, resized, moved or removed and 7,690 cells beside them: 16,059
       touched nets, of which 14,385 lost their wires
   * - Detailed route (14 threads), first session
     - 81,452 violations after its first pass (47 minutes); stopped in its second
       pass on a pin without access (DRT-1231), the D pin of
       ``u_west.g_port[3].held_data[126]``, after 59 minutes in all
   * - Second session
     - 81,499 after its first pass (43 minutes), 23,914 after its second (37
       minutes); stopped in its third pass on the SI pin of
       ``u_egress1.out_beat[189]`` (DRT-1231), after 1 h 46 min in all
   * - Third session
     - stopped by hand in its first pass

The worst setup miss on the repair's view is now ``scan_out[0]``. Its path leaves
slice 0's scan output 744 ps after the slice's clock pin (the slice's own view),
the top adds 190 ps in three buffers, and the port's output delay takes 469 ps of
the cycle (run 71's sign-off report at SS). The slice's own constraints give the
same output delay at its pin, so they leave nothing for the top's wire to the
port; that is a budget of the slice's scan exit, which the top cannot mend.

Why the run was stopped
-----------------------

route_eco.tcl takes the wires off the net of a pin that the router names in a
DRT-1231 stop and routes again in a new session, up to six times, and then routes
the whole level again. At the top each session starts with a first pass over the
whole die that takes 43 to 47 minutes on 14 threads, since 14,385 nets lost their
wires all over it, and both stops came in a later pass, on pins that the first
pass had reached. So each stop cost about an hour, with no bound on how many more
would come, and the third session was stopped after 6 minutes so that the round
could be recorded. The second session's count after two passes (23,914) is of the order of
run 71's whole route after two passes (14,128), which suggests that the route itself was converging.

Taking the wires off the nets of every cell within 0.5 um of a changed one (7,690
cells) did not prevent the stops. A way to bound them that was not tried: find the
pins without access on the repaired database before the first session, in the
session that repairs, and take their nets off then.

The net to ``rsp_data[9]`` no longer leads the setup misses on the repair's view,
and the clock edit brings the skew at the crossing under 30 ps on the routed
parasitics. Neither is shown on a routed and extracted top, since no route of run
74 ended.

Not run or not checked
----------------------

No detailed route of run 74 ended, so its hold round, final report, GDS, sign-off
and own checks did not run, and run 71 stays the signed record of both levels. The
setup figures of the repair are on its own view, in which the nets that the repair
changed have wire-load parasitics (EST-0027), not on extracted wires. The skew
figures of the clock step are on run 71's extracted wires with the one changed net
estimated. The slice's ECO was not redone for the changes of route_eco.tcl in this
round (see above). ``make top-route ROP_ECO=1`` with the hook order of 9cd7e50 was
not run as a make target; its two recipe commands ran by hand as described above.
