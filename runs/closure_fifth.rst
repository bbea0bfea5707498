Closure, fifth round (runs 43 to 46)
====================================

This round read the routed slice of run 40 (the release run's slice after its
post-route ECO) gate by gate, wrote the clock edits that the reading called for as a
step of the post-route ECO (flow/scripts/clock_eco.tcl), ran it on that database
(run 43), tried it at global route (runs 44 and 45), and changed the lookup's
stage-4 and stage-5 load enables in the RTL (run 46). Runs 43 to 45 start from
run 32's databases and run 46 from synthesis.

Run 40's slice by clock gate
----------------------------

With sign-off's SS parasitics of run 40 and the slice's constraints (OpenSTA in
OpenROAD, a scratch script that is not part of the repository), each clock gate's
enable, the paths that its flops capture and launch, and its flops' clocks read as
follows (setup slack in ps, worst of the group):

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Flops capture
     - Flops launch
     - Gate clock, flop clocks (ps)
   * - 48 combine address gates (33 flops each)
     - -86.1 to -27.6
     - +346 to +468
     - +222 to +538
     - gate 275 to 348, flops 55 to 60 later
   * - 48 combine mask gates (16 flops each)
     - -84.7 to -9.8
     - +197 to +267
     - -25.8 to +144.6
     - gate 326 to 379, flops 30 to 60 later
   * - 2 combine age gates (120 flops each)
     - -34.2, -64.8
     - -83.9, -81.1
     - +139.9, +135.8
     - gate 300 and 265, flops 70 later
   * - 2 eviction metadata gates (50 flops each)
     - +289, +318
     - -42.4, -10.9
     - +237, +213
     - gate 250 and 265, flops 100 later
   * - Lookup stage-4 gate (ICGx1, 194 flops)
     - -87.7
     - +2.3
     - -27.3
     - gate 155.8, flops 296 to 389
   * - Lookup stage-5 gate (ICGx1, 188 flops)
     - -11.1
     - +54.8
     - +127.5
     - gate 202.9, flops 351 to 442

Most gates that miss on their enable have a hundred ps or more to spare on both
sides of their flops, so the gate and its flops can be clocked later together: the
enable gains what the flops' outgoing paths give up. The stage-4 gate cannot, since
its flops' own paths are tight, and its ICGx1 wants 74.7 ps of setup on the enable
against about 43 ps for an SLVT ICGx5.

The clock slew misses (133 flop clock pins and 3 SRAM clock pins over 60 ps at TT)
sit on 40 leaves, each routed long:
the worst, a stage-5 leaf buffer, drove 12 flops through 42.5 fF with 19.6 ps of
slew at its own output and 186.1 ps at its far flop (TT), 61.9 ps of wire delay.
The others are the combine mask gates' ICGx4 leaves (up to 94.3 ps at TT), the
stage-7 leaves (up to 168.0 ps) and three SRAM clock pins (up to 81.0 ps).

The port registers (1,196 by the slice's own count, flops whose data an input
reaches or that reach an output through logic only) had a mean clock of 351.0 ps at
SS, and the queue's input registers, behind their own gate, came 46 to 66 ps after
it. Once that gate had moved (below), the reset register and the eviction's output
registers stood 78 to 91 ps after the new mean of 343.1 ps.

The post-route clock edits (clock_eco.tcl)
------------------------------------------

The ECO now edits the clocks on the extracted database before its repairs, in four
steps: leaves over 55 ps of slew at SS are split by location among copies of their
driver; a gate whose enable misses becomes an SLVT ICGx5 and, where its flops allow,
is clocked later by BUFx12 cells ahead of it (by half the difference between its
flops' launch slack and its capture slack, within its enable's hold slack less
10 ps and its flops' hold slack plus 30 ps); gates of late port registers take their
clock from one level up, and late port registers on the ungated tree move to an
earlier leaf within 50 um; and an SRAM whose read data miss takes its clock from one
level up where its inputs have the time. The ECO's route takes the wires off every
net whose pins moved, besides the nets of new and changed cells.

On run 40's database, read at SS only and before any repair, the edits took setup
from -87.7 ps (TNS -19.5 ns) to -54.3 ps (TNS -2.6 ns): 40 leaves split with 52
driver copies, 62 gates made ICGx5, 109 gates clocked later with 243 buffers, the
queue's input gate one level up (33.2 ps earlier) and three translation LRU flops
to an earlier leaf. The lookup way SRAMs were left as they were: their inputs miss
too (-13.5 and -25.5 ps).

Run 43: the edits in the ECO on run 40's slice
----------------------------------------------

Run 43 ran the post-route ECO with the first form of the edits (leaf splits, ICGx5
gates, gates clocked later within 20 ps of hold margin read at both corners, no port
register or SRAM step) on run 40's routed slice, 6 threads, then the final stage and
sign-off's slack, clocks and electrical checks. With the fast corner's hold slack as
the bound, 60 gates were clocked later (61 buffers) rather than the 109 of the SS
reading, and the combine address gates, whose enables had 24 to 48 ps of hold at FF,
mostly kept their clocks. Setup repair then read -42.6 ps and TNS -0.6 ns, but on
nets that it had changed the ECO has no parasitics (EST-0027: wire load models,
which this platform leaves empty) and could not buffer (RSZ-0075), so the estimate
was too kind. The detailed route ended with 2 spacing violations at the residency
lines SRAM's pin edge (x = 65.6 um) after its tenth pass.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 40
     - Run 43
   * - Setup at SS
     - -87.7 ps, 430 endpoints, TNS -19.5 ns
     - -90.4 ps, 450 endpoints, TNS -21.7 ns (a combine address gate's enable)
   * - Hold
     - -15.6 ps at SS, -14.2 ps at FF (17 endpoints)
     - -15.8 ps at SS, -41.0 ps at FF (27 endpoints, scan paths between the split
       stage-7 leaves)
   * - Clock slew at TT (limit 60 ps)
     - 186.1 ps, 133 pins
     - 97.3 ps, 17 pins (stage-7 flops)
   * - Port register skew at SS (limit 46.9 ps)
     - 66.6 ps, 40 registers
     - 63.2 ps, 10 registers (reset register)
   * - Slew at SS (limit 320 ps)
     - 62 pins
     - 27 pins

The leaf splits took most of the clock slew misses away, and the queue's input
registers no longer miss port skew. Setup did not move: the gates that needed the
shift most were held back by the hold bound, which now takes the enable's hold less
10 ps and the flops' hold plus 30 ps, which the hold repair is left to add.

Runs 44 and 45: the edits at global route
-----------------------------------------

Runs 44 and 45 started again from run 32's placement with the edits in the global
route step as well, before its repairs. In run 44 the edits ran inside the
incremental route, and the repair that followed stopped on EST-0104 (inconsistent
parasitics state). In run 45 they ran before it, and the router crashed in
addDirtyNet (signal 11) while the new cells were legalised. Both read, with
global-route parasitics after the edits, -656.3 ps of setup and TNS -180 to
-255 ns, with the lookup SRAMs' inputs missing by 364 to 404 ps. The edits are
therefore off at global route (ROP_GRT_CLOCK = 0) and run only in the post-route
ECO.

Run 46: the lookup's load enables
---------------------------------

The stage-4 gate cannot be clocked later, and its enable, the tag compare on the
SRAM read data, was the worst path of runs 32 and 40. From commit c31a0db the
stage-4 and stage-5 gates open on conditions that registers decide (a read could be
issued; a fresh quad is in cycle 4), and the registers load on issue and on found
(the plan, section "Memories"). The behaviour at the ports is the same cycle for cycle: sign-off's bench at
both levels, the top's coverage and mutant draw pass, with latencies of 8 and 8
cycles and survivor 3 as before, and the four-state reset simulation passes.

Run 46 took the slice from synthesis with that RTL (6 threads; placement in 9
minutes, global route in 54 minutes with its repairs).

.. list-table::
   :header-rows: 1

   * - Slice at global route
     - Run 32
     - Run 46
   * - Clock arrivals against the tree, median / one pin in ten over
     - not recorded
     - +33.1 / +44.0 ps
   * - Setup before repair
     - -349.7 ps, TNS -105.4 ns
     - -230.6 ps, TNS -120.1 ns (a residency SRAM's address)
   * - Setup after repair
     - -113.2 ps, TNS -22.9 ns
     - -79.5 ps, TNS -20.3 ns (a combine address gate's enable)
   * - Hold repair
     - 519 endpoints, ended at -2.4 ps
     - 601 endpoints, ended at -6.1 ps
   * - At the end of the step
     - -96.4 ps, TNS -23.3 ns
     - -79.7 ps, TNS -22.4 ns
   * - Gcells over
     - 102
     - 0

The lookup stage is no longer the worst path. The detailed route ended with no
violation. By the ECO's own extraction the routed slice read setup -98.1 ps
(TNS -31.1 ns), hold +1.0 ps and 28 slew and capacitance misses. The ECO's edits
(25 leaves split, 101 gates clocked later with 242 buffers, 44 port registers moved
to earlier leaves) and its repair (to -29.2 ps and TNS -0.7 ns by the repair's own
estimate, 817 hold buffers) were routing when this record was written; the run's
final stage and sign-off had not run.

What the round leaves
---------------------

- The lookup SRAMs miss on both sides in run 46 (read data -39 to -67 ps, inputs
  -18 to -84 ps at the ECO), so neither side can give the other its clock.
- The combine address gates' enables (-80 ps at global route in run 46) and the
  age slots remain the common misses; the later clock that the reading calls for is
  bounded by the enables' hold at FF.
- The ECO's repair works without parasitics on the nets it changes, so its
  estimate is too kind by up to 48 ps (run 43). Reading placement estimates for
  those nets while keeping the extracted ones for the rest crashed in repair_timing
  (a scratch session on run 43's database).
- Port register skew: the reset register (63.2 ps in run 43).
