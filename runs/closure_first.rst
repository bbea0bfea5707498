Closure, first round (runs 21 to 27)
====================================

The first full pass left the slice 522.9 ps short of setup at SS and the top
347.9 ps short (runs 19 and 20). This round went after the causes that the
reports of those runs show, at global route first, and then routed one slice and
one top with the fixes that held.

Why the routed slice was so much slower
---------------------------------------

After the tree, on placement parasitics, the slice met setup (+0.2 ps). The routed
slice of run 19 missed by 522.9 ps on the same netlist. The worst path, from
``u_queue.head[1]`` to ``u_lookup.stage4_bit_low[3]``, had +96.6 ps on the tree
stage's database (OpenSTA, run 19's ``4_cts.odb``) and -522.9 ps routed:

.. list-table::
   :header-rows: 1

   * - Part of the path at SS
     - Tree stage
     - Routed
   * - Launch clock at ``u_queue.head[1]``
     - 368 ps
     - 420 ps
   * - Capture clock at ``stage4_bit_low[3]``
     - 284 ps
     - 286 ps
   * - Data path
     - 697 ps
     - 1,276 ps

The wire capacitance per micron of the routed nets is what the estimate assumes
(0.18 fF/um over 35,000 signal nets in run 19's SPEF against 0.173 in the
platform's estimate), so the wires themselves are longer. Routed length over
half-perimeter is 1.37 for the whole slice, but 2.0 to 2.6 in the 20 um bins of the
lookup macro row (x 20 to 80 um, y 60 to 100 um), and the nets of the worst path are
3 to 8 times their half-perimeter (``_22582_``: 22.8 um, routed 180.8 um). The
global route of run 19 ran out of horizontal tracks there: M2 and M4 carry all
the horizontal wiring (M2 with 40% held back), while M5 was 17.5% used.

The clock nets show the same detours. The leaf nets are short (2 to 20 um), but
``clknet_3_2__leaf_core_clk_regs``, on M4 and M5 as the tree asked, is 310 um long
for a half-perimeter of 113 um, and it alone made ``u_queue.head[1]`` 52 ps late.

The global router applies the clock layer range (M4 to M5, which the platform's
global-route set-up sets again from ``MIN_CLK_ROUTING_LAYER``) only to clock nets
that drive no register clock pin. Leaf nets are routed as signals, on M2 to M5,
whatever ``set_routing_layers -clock`` says. That is why the setting of run 19
seemed to do nothing. Run 19's guides show it (guide length by layer):

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Count
     - M1 (pin access)
     - M2
     - M3
     - M4
     - M5
   * - Leaf nets (drive register clock pins)
     - 812
     - 16%
     - 40%
     - 34%
     - 9%
     - 1%
   * - Other clock nets
     - 298
     - 7%
     - 7%
     - 7%
     - 45%
     - 34%

Global route experiments
------------------------

Every run below starts from the netlist of commit 71100fe (34,400 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Outcome
   * - 21
     - the committed floorplan, tree with the tool's non-default rules on its roots
     - the router dropped the rule of one clock root after each round of 30
       extra iterations (``GRT-0273``), three roots in 40 minutes
     - stopped
   * - 22
     - no rows in the lookup macro gaps (halo 6.48 um in x), density 0.65
     - 1,127 gcells over after 25 extra iterations, against 189 in run 21
     - stopped, worse
   * - 23
     - run 21's tree with the non-default rules taken off
     - overflow 109 (M4 91), 469,351 um; every register clock later than at the
       tree stage, the lookup SRAMs by up to 304 ps
     - routed (below)

In run 23 setup repair with global-route parasitics started at -384.1 ps on
``u_lookup.u_stage4_gate.u_icg/ENA`` (1,613 endpoints, TNS -118.1 ns) and swung
between -384 and -456 ps for 550 moves without a gain. It was stopped and started
again with a cap of 1,000 moves, followed by hold repair.

The stage-4 gate's enable is the tag compare of the lookup SRAMs' read (``issue``
in rtl/rop_lookup.sv), and the SRAMs' clocks come out 265 to 304 ps later at
global route than the tree built them. Each SRAM's own clock buffer hangs on
``clknet_3_2__leaf_core_clk_regs``, the net that feeds the lookup region's leaf
buffers (the level nearest the leaves, so the hook-up of post_cts.tcl did not climb
the tree). That net is a clock net without register pins, so the router keeps it on
M4 and M5, and M4 is the layer that overflows in the lookup region (91 of the 109
gcells over in run 23). In run 19 it was 310 um long for a half-perimeter of 113 um.
The lookup's flops hang on the same net through their leaf buffers (the LRU bits
264 ps later than the tree stage, the quad data 163 ps), so the stage loses on both
sides. The cure is room for that net, not more repair: fewer horizontal wires in
the lookup region, or a spine for it on M5, which the slice uses for 19% of its
capacity.

The repair that followed (run 23, 1,000 moves, then hold) ended at -489.3 ps with
TNS -43.9 ns (from -118.1 ns) and 551 endpoints (from 1,613). Hold repair then met
685 endpoints, the worst -243.3 ps at the lookup SRAMs' address and data inputs,
whose clocks are the late ones. It added a few buffers per step and was stopped
after 90 steps (-164.3 ps), because with those clocks a slice routed from there
could not answer anything that this round still had to learn.

The top
-------

Run 24 placed and built the top's tree with the slice's tree-stage views of run 23.
The tree brought 343 register groups to 850.4 ps at SS with 831 buffers, and 31
buffers at the ``ctrl_clk`` root left the control registers 25.6 ps past the
middle of the core registers. Hold repair after the tree ended at -0.057 ps with
10,712 buffers. At global route every one of the 10,794 register clocks came out
later, by up to 135 ps. The first global route stopped after repair_design, whose
386 repeaters on long nets over the slices found no row within the legaliser's
default reach (``DPL-0036``), so the top's step now legalises with a reach of 120 by
60 um.

Top run 24 ran again with that reach. repair_design fixed 485 slew violations with
386 buffers in 354 nets, setup repair took the top from -283.6 ps (912 endpoints,
TNS -47.1 ns) to -210.9 ps (428 endpoints, -10.9 ns) in its 1,000 moves, and hold
repair met 2,268 endpoints at -141.7 ps, mostly scan inputs, and was stopped after
300 steps at -108.7 ps (``u_l2.request_surface[1]``). The run went no further: its
post-route ECO needs the routed slice's views, and the slice of this round was not
routed.

Where the top's worst path of run 20 loses its time (``u_slice0/init_done`` to
``u_west.g_port[1].ready``, -347.9 ps at SS, sign-off's report):

.. list-table::
   :header-rows: 1

   * - Part
     - Time at SS
   * - Clock at the slice's ``core_clk`` pin
     - 531.7 ps
   * - The slice's arc to ``init_done``, driving 40.8 fF of wire across the
       horizontal channel (slew 264 ps; the slice's budget assumes 3 fF)
     - 952.7 ps
   * - ``west_open`` in the west strip: BUFx3, AND5, AND4, BUFx10, BUFx6f (42 fF),
       AND2 into ``ready``
     - 575.6 ps
   * - Clock at ``ready``, behind 15 delay buffers that match the slices' insertion
     - 826.3 ps

So the time goes in the slice's output driving the channel wire unbuffered and in
the fan-out of ``west_open`` to every port's ``ready``, not in the tree. Repair at
global route (run 24) buffers such nets. Failing that, ``west_open`` (the AND of
the slices' and the L2's ``init_done`` and the drain's ``west_closed``) could be
registered next to the ports. That delays each change by a cycle, which the drain's
hold of the west ports must then allow for, and it would be an RTL change naming
this report line.

Run 25 took the top with the rebuilt power grid (runs/top_pdn.rst) and the
descriptor tables fenced to their strips (finding R10 of the design review) to
global route. Cells added to a region alone stayed where the placer put them (816 of
912 range flops and all 768 base flops outside their strips, as in run 20). With a
group on an exclusive region across each strip, 30 um tall (the range fields in the
middle of the west strip, the table bases at the north end of the east strip), every
one of them is in its strip, the floorplan check passes all its rules, and setup
after placement is +0.181 ps (run 24 without the fences: +0.004 ps). The global
route then ended 49,757 gcells over (M6 9,567, M4 3,504), against 229 for run 24
without the fences and 71 for run 20's tree with the new grid. The overflow lies in
the west strip (x 0 to 40 um, y 0 to 160 um: 11,800 of the reported gcells) and
around the base fence (610): the rest of the west strip's logic is pushed out of the
fence into the strip that is left, and the tables' outputs leave a 30 um window. The
fences are therefore taken out of the flow again. The strips do not have the room
that the review's resolution assumed at the top's present density (89% of the rows
after placement), and R10 stays open.

Post-route ECO
--------------

The ECO stage (flow/scripts/route_eco.tcl) was tried on the routed databases of the
first full pass. Its extraction gives exactly the sign-off's figures, so the stage
repairs against what sign-off will read. The figures after repair are on extracted
parasitics for the nets left alone and placement estimates for the nets it touched,
before they are routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Routed (extracted)
     - After repair, before routing
   * - 26
     - run 19's slice
     - setup -522.9 ps, hold -68.3 ps, 162 slew and capacitance violations
     - setup -107.1 ps (172 endpoints, TNS -1.4 ns), hold +10.0 ps with 1,044
       buffers, 38 slew violations repaired with 16 buffers
   * - 27
     - run 20's top, with run 19's routed slice views
     - setup -347.9 ps, hold -123.7 ps (-192.3 ps on 3,508 endpoints with the
       routed slice's views), 1,201 slew and capacitance violations; skew between
       the clocks at the crossing 64.6 ps at SS and 41.5 ps at FF
     - two buffers at the ``ctrl_clk`` root (+29.8 ps to -5.3 ps from the middle of
       the core registers), skew 38.2 ps and 19.1 ps; setup -325.2 ps (219
       endpoints, TNS -8.0 ns), hold 0.0 ps with 6,326 buffers, 494 slew
       violations repaired with 273 buffers in 383 nets

Neither run got a routed result in its first form. In run 26 only the touched
nets' wires were taken off, and the detailed router routed every net's guides
beside the wires left in place (1.86 million violations after its first pass) and
then stopped on an internal error (``bp.y() >= ep.y()``). Run 27 stopped in
legalisation (``DPL-0036``), as the top's global route had. The stage now
legalises with the level's reach and takes every signal wire off before it routes
the level again on its guides. Run 26 was started again that way and routed the
whole slice again in 2 h 8 min on 7 threads (ten passes, 16,889 violations after the
first and 51 after the last). Extracted as sign-off extracts it, the routed slice
after the ECO reads:

.. list-table::
   :header-rows: 1

   * - Run 19's slice
     - Before the ECO
     - After the ECO, routed again
   * - Setup at SS
     - -522.9 ps, TNS -65.9 ns
     - -253.9 ps, TNS -37.3 ns
   * - Hold
     - -68.3 ps
     - -3.0 ps
   * - Slew and capacitance violations
     - 162
     - 56
   * - Detailed-route violations
     - 8
     - 51 (M2 spacing 21 and shorts 6, M3 4, M4 spacing 6 and shorts 5)

The new routes detoured again, so setup lost 147 ps of what the repair had shown on
estimates for the nets it touched, and the router left more violations than in run
19. Sign-off's own checks of timing, clocks, slew and routing on this database
(``--only slack,clocks,electrical,routing``, after the flow's final step) agree on
timing and slew: setup -253.9 ps at SS (620 of 16,215 endpoints, 37.1 ns in all)
and -43.0 ps at TT, hold -3.0 ps at FF on 3 endpoints, 56 slew pins at SS (worst
374 ps, against 136 and 595 ps in run 19). Port skew (108 ps) and clock slew
(232 ps, 160 pins) are no better. But its routing check finds 23,826 findings
(Min_Area 15,835 on M2 and 1,314 on M3, Corner_Spacing 598, 4,085 and 1,962 on M2
to M4, and 32 others) where the detailed router counted 51 and run 19 had 8. We
have not found why the whole-level reroute inside the ECO session leaves these, so
the routed ECO database is not fit for sign-off as it stands. The ECO is a real gain
on hold, slew and setup, but it does not close the slice, whose congestion in the
lookup region is the cause to fix first.

Run 27 was started again too, spent over 30 minutes in the
incremental global route after legalising 7,780 changed cells (the hold buffers
moved far in the full channels: HPWL +10%), and was stopped there, since a full
detailed route of the top would not have ended in the time left.

