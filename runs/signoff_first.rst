First sign-off of both levels
=============================

Runs 15 (slice) and 16 (top) are the first pass of both levels through the whole
flow, with the RTL of commit b9a2de6, in the main build folder. ``make signoff`` was
started at commit ade80e2. The slice ran with 8 threads and the top with 6, and with
10 for its detailed route, side by side once the slice's clock tree was built. The
run stopped in the slice's global route twice, in the top's tree once, and the
top's global route was stopped twice because it did not converge. Each fix below is
its own commit. After each one the branch that had stopped was started again with
its own make target (``signoff-slice-level`` or ``signoff-top-final``), and the stages
whose inputs had not changed were kept by their content stamps. The slice went
through to GDS, its views and its sign-off at commit 0e461bc. The top reached
detailed routing, which was still in its first passes when the work stopped.

How the run is split
--------------------

The top's flow used to start from the views of the routed slice, so in ``make
signoff`` it waited for the slice's detailed route. It now reads a copy of the
views written after the slice's clock tree (views_top), which is updated only when
its content changes. The slice's routing, views and sign-off then run beside the
top's placement, tree and routing. The top's GDS still takes the routed slice's, and
the top's sign-off and the flat timing read the views of the routed slice. The
clock latency in the tree's views is an estimate on placement parasitics, so the
top is balanced to a slice latency that differs somewhat from the routed one.

The abstract of a slice before routing has no shapes on M3, so the bloated LEF
left M3 open over the slice and the top's router could have used it. The views
script now gives each routing layer that the abstract leaves out the obstruction of
M1.

Slice
-----

Synthesis, placement and the tree came out as in run 13, cell for cell (34,397
cells, 5,816 hold buffers, 9,442 um2 with the macros at global route). Run 13's
detailed-route violations were mostly M2 spacing and end-of-line errors around the
pins, with M2 the most used layer (40%) and M5 the least (8%). The global route now
holds back 40% of M2 and 15% of M4 and M5, against 22% of every layer before.

.. code-block:: text

   M2   277229  138811  50.07%   0 / 0 / 0
   M3   502357  218660  43.53%   0 / 0 / 0
   M4   429377  180072  41.94%   1 / 0 / 9
   M5   410056   73033  17.81%   1 / 0 / 1
   [WARNING GRT-0115] Global routing finished with congestion.

The stock global route step then stopped twice on this overflow of 10. With
``-allow_congestion`` in its arguments the first route went through, but the
step's later incremental route (ahead of power recovery) routes again without it
and ended with ``GRT-0116``. A wrapper that added the flag to every call got past
that, but parasitic estimation then found no routes (``EST-0005``). The slice now
has its own global route step (flow/scripts/slice_grt.tcl), which is the stock one
without the incremental routes. With repair at global route skipped, those change
nothing.

Detailed routing took 1 h 39 min for its 11 passes and left 4 violations:

.. code-block:: text

   pass      1       2      3     4    5    6   7   8   9  10  11
   left  19,969  3,902  3,433   245   49   14   9   9   4   4   4
   run 13  21,633  4,673  (stopped in pass 3)
   Metal Spacing on M5: scan_en, rsp_data[5] and miss_tile[13] against the VDD and VSS straps at y = 0

The first pass left 8% fewer violations than run 13's at the 22% reserve and ran in
18 minutes against 34, and the route converged from its fourth pass on. The four
that are left sit where three of the south edge's M5 pins were placed beside an M5
strap that runs to the edge, so the pin placement must keep clear of the straps.
Antenna checks found nothing. Fill, the final report, the GDS and the views of the
routed slice followed without error.

``signoff run`` on the routed slice:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 630 pins over; worst u_lookup.stage4_tile[7]$_DFF_P_/D 0.7879 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.63351 ns, u_queue.filled[0]$_SDFFE_PN0P_/QN to u_lookup.stage4_bit_high[4]$_SDFF_PN0_/D;
                      1146 of 16215 endpoints miss, by 126.2 ns in all
                      hold/func/FF: -0.087622 ns, u_lookup.stage4_data[105]$_DFF_P_/QN to u_lookup.quad_data[105]$_DFF_P_/D;
                      463 of 16215 endpoints miss
   FAIL  clocks       slew/func/TT: 267.42 ps (at most 60), u_combine.write_data[18]$_DFF_P_/CLK; 66 of 7809 pins over
                      port_skew/func/SS/core_clk: 0.080482 ns (at most 0.0469)
   FAIL  routing      rules/Metal_Spacing/M5: 4 (the four above)
   FAIL  drc          rule/M5.S.1: 2 at (88.70, 0.04)
   FAIL  gatesim      synth/test=workload: fails from ones: rop_drain.sv:156: Assertion failed (mended, below)
   ERROR record       runs/signoff.csv has no row for rop_slice
   PASS  ir 0.82% (limit 1%), power 55.4 mW, lvs, equiv, rtl, bench, coverage, mutants, crossings,
         corners, parasitics, sdc, constrained, exceptions, macros, grid, placement, size, structure

The worst setup path shows why. Its launch flop (an SDFHx1) drives 31 fF of routed
wire at 400 ps of slew, and three more gates on the path drive 64 fF, 22 fF and
33 fF at 260 to 540 ps. The last repair of the flow ran after the tree on
placement parasitics. Repair at global route was skipped because it did not
converge in run 13, and that also skipped ``repair_design``, so no net was buffered
for its routed length. The slew misses (630 pins at SS) and most of the setup misses
have that one cause. The setup path still starts with the lookup stage's gate
clocked at 181 ps against its flops at 313 ps, as in run 13.

The hold misses are between gated branches of the tree. In the worst one the
capturing flop's clock leaf under the stage-5 gate takes 52 ps of routed wire at FF,
which the tree builder, estimating clock wires on M5, did not see. The clock slew
misses (267 ps at TT) are on leaf nets of the same kind. The gate-level simulation
fails from all ones in every run, on a check in rtl/rop_drain.sv that is enabled
by the top's registered core reset. Started from all ones, that register reads as
out of reset before reset has acted, so the check judges the slices' first
outputs. The check must wait for reset to act. With that change (commit 37e302e) the
gate-level simulation alone passed every run on both of the slice's netlists:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 1631 s
           fail pending/*: nothing fails under the pending row rop_slice:gatesim: remove the row The record check asks for a row in
runs/signoff.csv, which a run with ``--record`` writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Global route reserve
     - 22% on M2 to M5
     - 40% M2, 22% M3, 15% M4 and M5
   * - Global route usage / overflow
     - 37.0% / 0
     - 37.7% / 10
   * - Violations after the first pass (time)
     - 21,633 (34 min)
     - 19,969 (18 min)
   * - Violations after the second pass (time)
     - 4,673 (49 min)
     - 3,902 (27 min)
   * - End of detailed routing
     - stopped in the third pass
     - 4 left after 11 passes, 1 h 39 min
   * - Worst setup at SS (ps)
     - -410.5 at global route
     - -633.5 routed, at sign-off

The run times are not strictly comparable, because run 13 shared the machine with
other runs. The routed slice holds 6,194 um2 of cells with taps and 3,248 um2 of macros in its
17,513 um2 core, 53.9%, against 49.6% after placement. The slice outline for 53%
follows from it in doc/plan.rst.

Top
---

The top was placed from the tree views of the slice. Placement repair ended at
+0.53 ps. The slices' views now carry the insertion delay of the slice's own tree,
so the register groups were brought to 862 ps, against 626 ps in run 14:

.. code-block:: text

   top_post_cts: 339 register groups brought to 862.0 ps with 621 buffers
   top_post_cts: 31 buffers delay the ctrl_clk root, -9.9 ps left to the middle
                            SS mean (least-greatest)   FF mean (least-greatest)
   slices' pins             481.0 (476.9-489.7)        243.9 (240.2-248.6)
   top flops                863.1 (844.1-904.4)        445.6 (431.3-480.0)
   L2 SRAMs                 883.0 (881.9-884.1)        469.7 (467.9-471.4)
   crossing, core_clk       855.4 (849.4-876.3)        449.1 (443.0-460.5)
   crossing, ctrl_clk       890.0 (888.7-891.3)        459.5 (458.7-460.5)
   skew between the clocks at the crossing registers: 41.9 ps SS, 17.5 ps FF (limit 30)
   setup repair: final -53.4 ps, worst at u_slice0/scan_in[0] (scan_en free)
   hold repair: 10,822 buffers, -35.5 ps at u_l2.u_line_low.u_macro/wd_in[16]
   [ERROR RSZ-0060] Max buffer count reached.

With a tree of 860 ps at SS, the 5% derate costs more hold than repair could buy
with the resizer's buffer limit. The tree stage now goes on with the buffers that
are in (flow/scripts/top_post_cts.tcl), and sign-off counts what is left. The
skew between the clocks at SS is over its 30 ps limit, because the ``ctrl_clk``
root delay is set to the middle of the core arrivals, and those spread over
27 ps at the crossing.

The stock global route was still at about 150 gcells over by one track after 22 of
its 30 extra iterations, mostly over the slices (a capacity of 4 on M6) and in the
horizontal channel. The run was stopped there, and the top now uses the slice's
global route step with ``-allow_congestion``.

It did not converge either. After 30 extra iterations at 145 to 183 overflowed
gcells, the router dropped the non-default rule of one clock net and began another
30 iterations, and after those it did the same again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_l2.g_slice\[0\].rsp_clk
   [INFO GRT-0102] Start extra iteration 1/30

The top's global route now stops after 10 extra iterations, and the tree's
double-spaced rule is taken off the clock nets before it (flow/scripts/top_pre_grt.tcl),
so that the route ends. It then ended in 9 minutes with 72 gcells over:

.. code-block:: text

   top_pre_grt: non-default rule taken off 600 nets
   M2   459305  206077  44.87%   1 / 0 /  4
   M4   489032  220449  45.08%   1 / 0 / 26
   M5   481557  179464  37.27%   1 / 0 /  3
   M6  1304249  460331  35.29%   1 / 0 / 39
   M7  2362984  229721   9.72%   0 / 0 /  0
   Total 5734222 1588029 27.69%  4 / 0 / 72

Detailed routing then ran with 10 threads. Its first pass took 25 minutes and left
41,775 violations, twice the slice's first-pass count for about 2.5 times the
slice's wire (913 mm against 352 mm), again mostly M2 and M3 spacing and
end-of-line rules around pins and shorts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41775.
   Viol/Layer   M2: eolKeepOut 7305, Recheck 4908, Short 3617, EOL 1589; M3: Recheck 4609, eolKeepOut 2241
   [INFO DRT-0267] cpu time = 03:45:22, elapsed time = 00:24:48, peak = 19448.56 (MB)

The run was stopped early in the second pass to free the machine for the rest of
the work, so the top has no routed database, GDS or sign-off from this pass. If
it converges as the slice's did (80% fewer after the second pass, ended in 11
passes), the top's detailed route would take about two and a half hours, an
estimate.

What failed and why
-------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix for the next run
   * - Slice setup -633.5 ps, 630 slew misses
     - no repair with routing parasitics, because repair at global route was skipped
       as a whole
     - ``repair_design`` at global route (the slice's own step makes that easy), and
       setup repair once the lookup stage has its clock back
   * - Slice hold -87.6 ps, clock slew 267 ps, port skew 80 ps
     - routed leaf nets under the gates longer than the tree builder's estimate on M5
     - clock wires estimated on the layers they are routed on, or a routing rule
       that keeps them on M4 and M5; hold repair after routing
   * - Four M5 spacing errors (two DRC markers)
     - south-edge pins placed beside an M5 strap that runs to the edge
     - keep the pins off the straps' tracks
   * - Gate-level simulation from all ones
     - a check in rtl/rop_drain.sv enabled by a registered reset that starts high
     - the check waits until reset has acted (commit 37e302e); ``signoff run --only
       gatesim`` on the routed slice then passed 24 of 24 runs
   * - Top hold after the tree, ctrl_clk skew 41.9 ps at SS
     - a tree of about 860 ps at SS, balanced to the slices' insertion
     - a shorter tree, and the skew of the crossing registers taken as the ctrl_clk
       root delay's target rather than the middle of the core arrivals
   * - Top global route overflow
     - M6 over the slices with capacity 4 a gcell, and the tree's spacing rule
     - fewer hold buffers (above), and the crossing buses given more room on M6

Not run or not checked
----------------------

The top has no detailed route, GDS, sign-off or IR figure, so ``make signoff`` has
not yet run end to end at the top, nor have the own checks that need the top's
sign-off (scan shift at the top, flat timing and the skew between the clocks, the
top's floorplan check and SLVT share). Of the own checks, two were run by hand on the routed slice
with the commands that ``make own-checks`` uses, and passed: the scan shift
simulation on the slice's sign-off netlist (both chains, 92 s) and the floorplan
check on its final database (utilisation 53.9%, SLVT 6.3% of 42,109 cells, chains
of 3,904 and 3,905 flops). The
slice's DRC deck ran on 36 of its 180 windows, as sign-off draws them. The slice's
sign-off ran once, without ``--record``. The top's views of the slice came from its
tree, so the top's balance against the routed slice's latency is not known.
