Closure, third round (runs 35 to 38, and the end of run 33)
=============================================================

This round finished the release run's top (run 33), read it after its tree and at
its global route, corrected one finding of the second round, found the cause of most of the
top's hold misses and of its late clocks at global route, and tried a fix for each
on run 33's placed top. Every figure names its run. Runs 35 to 37 start from
run 33's ``3_place.odb`` (commit d5cfa33), run 38 from run 36's tree, and each
changes only what its row says.

A correction: the top's register arrivals after the tree
--------------------------------------------------------

runs/closure_second.rst reported that the top's 10,691 register clock pins arrive
between 946.5 and 1,081.9 ps at SS after the tree, against a stepping target of
954.4 ps. That reading was made in an OpenROAD session that loaded ``4_cts.odb``
with the platform's clock wire estimate (51 ohm/um, ``setRC.tcl``), while the tree
stage estimates clock wires on M5 (19 ohm/um, flow/scripts/top_cts.tcl). Read
again on the same database with the tree stage's estimate (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Top register clock pins, run 33 ``4_cts.odb``
     - Platform clock estimate (second round)
     - Tree stage's estimate, M5
   * - SS, least to greatest
     - 946.5 to 1,081.9 ps
     - 932.5 to 972.6 ps
   * - FF, least to greatest
     - 498.2 to 636.4 ps
     - 479.0 to 522.3 ps
   * - Mean of the 336 register groups at SS, least to greatest
     - not read
     - 938.6 to 970.8 ps (within a group 2.2 ps on average, 36.0 ps at most)

These agree with the table that top_post_cts.tcl prints at the end of the tree
stage (932.5 to 972.6 ps). The group stepping does what it is meant to: the groups
end within one step buffer (about 25 ps) of each other, and the overshoot of the
second round does not exist. Every reading of a tree-stage database in this round
sets the tree's clock wire estimate first (``set_wire_rc -clock -layer M5``).

Why the top's clocks are late at global route
---------------------------------------------

At global route (run 33) every one of the 10,794 register clock pins was later than
at the tree stage, by up to 258.4 ps. The worst setup path of the global route
report (``5_global_route.rpt``, -331.9 ps) launches from ``u_drain.running``,
whose clock runs down the register tree:

.. code-block:: text

   Fanout  Cap    Slew   Delay    Time   Description
     10   62.43   21.95   34.53  790.85 ^ clkbuf_3_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                 594.88  198.27  989.11 ^ clock_step_19015659/A (BUFx4_ASAP7_75t_L)
      1    0.70   36.00   90.25 1079.36 ^ clock_step_19015659/Y (BUFx4_ASAP7_75t_L)

The third-level net ``clknet_3_1_0_core_clk_regs`` joins ten subtrees over a
half-perimeter of 137.5 um. With global-route parasitics it carries 62.4 fF, its
wire takes 198.3 ps, and its slew of 594.9 ps more than triples the delay of the
first step buffer behind it. At the tree stage the same stretch took 107.5 ps up to
the leaf buffer's output (``4_cts_final.rpt``). The guides of run 33 put this net's
wire mostly on M4 (195 guide boxes on M4, 91 on M5, 35 on M6 and 9 on M7), where the
global route ended with 26 gcells over, and the other long trunk nets of the tree
look the same (``clknet_3_0_0``, ``clknet_3_2_0``, ``clknet_3_6_0``: two to four
times their half-perimeter in guide length, mostly M4). The trunk nets run on M4 to
M7 (the platform's ``MIN_CLK_ROUTING_LAYER`` of M4), and the router takes the
lowest of them, which is also the most crowded one that the top's own horizontal
signals use.

Run 35 moves the top's trunk clock nets to M6 and M7 (``MIN_CLK_ROUTING_LAYER``
M6), which have 12 ohm/um against M4's 20 and were 37% and 12% used in run 33, and
estimates the tree's wires on M6 to match. Leaf nets, which drive register clock
pins, are routed as signals whatever the setting (runs/closure_first.rst).

Why the top misses hold after its tree
--------------------------------------

After the tree's hold repair stopped at its buffer limit in run 33, 2,733 endpoints
still missed hold on ``4_cts.odb`` (tree stage's estimate, both corners, OpenSTA
in OpenROAD), 2,480 of them at FF. By their endpoint pin:

.. list-table::
   :header-rows: 1

   * - Endpoint pin
     - Endpoints
   * - ``SI`` (scan-in of a scan flop)
     - 2,186
   * - ``D``
     - 486
   * - SRAM write data and others
     - 61

By the clock of launch and capture, 2,087 run between two flops behind clock gates,
231 from a slice into a gated branch, and 182 between a gated branch and the
ungated register tree. 9,856 of the top's 10,691 flops sit behind a clock gate. The
tree builder hangs the clock gates on its macro tree, beside the slices, and the
ungated flops on a register tree of their own below 18 delay buffers; the two share
only the ``core_clk`` port, so a path from one to the other gets no common-path
credit for the 5% derate on about 950 ps at SS. Between two gated branches the
common path ends where their gates part in the macro tree.

Most of the misses are scan links. The top's chains were stitched by location
(flow/scripts/scan_stitch.tcl) and not reordered after the tree: the reorder that
the slice runs (flow/scripts/scan_reorder.tcl) stopped on the top's chains, since
chains 0 to 7 only pass through the slices. Of the 10,780 links of the top's own
chains (8 to 15), 7,734 joined two different clock leaves.

Runs 35 to 37: the tree stage and global route of run 33's placed top
----------------------------------------------------------------------

Three runs took run 33's placed top (``3_place.odb``) through the tree stage and
the project's global route step (flow/scripts/top_grt.tcl), 4 threads each, beside
the release run's detailed route:

- run 35: the trunk clock nets on M6 and M7 and the tree estimated on M6;
- run 36: the top's own chains reordered along the built tree before repair, each
  chain keeping its flops, as in the slice (flow/scripts/scan_reorder.tcl, now in
  the flow);
- run 37: as run 36, but the flops of all chains of one clock put in one order along
  the tree and cut into runs of the chains' lengths.

.. list-table::
   :header-rows: 1

   * - Tree stage and global route of the top
     - Run 33 (flow at d5cfa33)
     - Run 35, trunks on M6 and M7
     - Run 36, chains reordered
     - Run 37, chains cut anew
   * - Register groups brought to (SS, tree's estimate)
     - 954.4 ps, 1,057 buffers
     - 901.2 ps, 797 buffers
     - 954.4 ps, 1,057 buffers
     - 954.4 ps, 1,057 buffers
   * - Scan links between two clock leaves
     - 7,734
     - 7,734
     - 1,674
     - 1,230
   * - Scan wire, flop to flop (Manhattan)
     - 15.5 mm
     - 15.5 mm
     - 42.0 mm
     - 37.5 mm
   * - Hold endpoints when hold repair starts (FF)
     - 8,618
     - 7,255
     - 4,182
     - 4,139
   * - Hold repair after the tree
     - stopped at the buffer limit (10,990)
     - stopped at the buffer limit (10,934)
     - ended with no miss, 9,368 buffers
     - ended with no miss, 9,314 buffers
   * - Global route, gcells over
     - 124 (M6 84, M4 26, M2 13)
     - 150 (M6 75, M4 61, M2 13)
     - 76 (M6 46, M4 20, M2 9)
     - not run
   * - Latest register clock against the tree's estimate at global route
     - +258.4 ps
     - +176.1 ps
     - +187.1 ps
     - not run
   * - Global route, setup at SS after repair (``5_global_route.rpt``)
     - -331.9 ps, TNS -29.3 ns
     - stopped before
     - -173.9 ps, TNS -20.7 ns
     - not run
   * - Global route, worst hold (no hold repair at the top's global route)
     - -263.4 ps at SS
     - stopped before
     - -90.0 ps at SS
     - not run

Run 37 was stopped after its tree stage, since cutting the chains anew gained 43
hold endpoints and 4.5 mm of scan wire over run 36, and its global route would have
slowed the release run's detailed route. Run 35 was stopped after its global route: the trunks on M6 and M7 took 82 ps off
the latest clock's lateness, but M4 went from 26 to 61 gcells over, and its hold
repair still stopped at the buffer limit. The reorder of run 36 is the cause-level
fix for the scan links: it halved the hold endpoints, let hold repair finish for the
first time at the top, and, with 1,600 fewer hold buffers in the strips, took the
global route from 124 to 76 gcells over, although the chains' wire grew from 15.5 to
42.0 mm (chains stitched by location share the tree's leaves, so a chain that keeps
its flops jumps between leaves far apart). Its setup at global route came out at
about half of run 33's miss, and its worst hold miss at a third.

What run 36 leaves at global route is a worst setup path from the L2 SRAM's read
data to ``u_l2.g_slice[0].answer_data_q[20]``, hold misses of up to 90 ps at SS
inside the west ports' gated branches (``u_west.g_port[2].stage_enabled`` to
``held_valid``), where the clocks moved apart between the tree and global route,
and slew on long nets into the L2 answer registers (up to 938 ps against 320). The
next steps are hold repair at the top's global route, which the flow left out while
the tree's repair could not finish (flow/scripts/top_pre_grt.tcl), and the trunk
nets' wire, which still makes the latest clock 187 ps later than the tree built it.

Run 38: hold repair at the top's global route
---------------------------------------------

The top's global route left hold repair out since run 30, where 3,817 endpoints
missed after the tree and 250 rounds of repair moved the total by 1.4 ns. Run 38
took run 36's tree-stage database through the global route step with hold repair
back in (flow/scripts/top_pre_grt.tcl without its hold bypass, 4 threads). Hold
repair started on 1,402 endpoints (worst -42.9 ps, TNS -20.0 ns, most of them scan
links into ``u_l2.request_tile``) and ended after 98 minutes at -17.7 ps
(``u_fill.skid_valid``), TNS -34.5 ps (``RSZ-0066``, unable to repair all). With the
chains reordered, hold repair at the top's global route now nearly converges, so it
belongs back in the flow. The database was not routed further.

The release run's top (run 33), continued
-----------------------------------------

``make signoff`` went on in the release run's build folder from the top's global
route, as its content stamps allow, with the same commit (d5cfa33). The detailed
route started again from its first pass (10 threads, beside runs 35 to 38 at
4 threads each) and ended after its 11 passes, the flow's limit, with 851
violations:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 51,069
     - 17,111
     - 16,406
     - 5,525
     - 3,597
     - 2,549
     - 2,138
     - 1,864
     - 1,628
     - 1,496
     - 851

Of the 851, 215 are shorts (80 on M2, 54 on M3, 48 on M4) and 355 end-of-line
keep-outs (164 on M4). The routing view of the final report
(runs/pictures/rop_write_route.png) has them mostly in the west strip, north and
south of its middle, and a few in the horizontal channel. The route took about
5 h 25 min.

The top's sign-off in the release run reads (``signoff run`` with ``--record``,
14 jobs):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20 (last signed top, f8014fe)
     - Run 33 (release run, d5cfa33)
   * - slack, setup at SS
     - -347.9 ps, 583 endpoints
     - -292.7 ps, 994 endpoints, TNS -44.8 ns (worst into ``u_slice1/blk_ready``);
       -83.0 ps at TT, -23.3 ps at FF
   * - slack, hold
     - -123.7 ps at FF, 3,048 endpoints
     - -156.5 ps at FF (3,343 endpoints), -187.7 ps at SS (1,415)
   * - clocks
     - clock slew 551.9 ps at TT
     - clock slew 135.0 ps at TT on 13 pins; port register skew 130.3 ps at SS
       on 1,063 of 2,395 port registers
   * - electrical
     - 1,146 pins over 320 ps at SS, worst 893 ps
     - 618 pins over, worst 1,189 ps (L2 read data into ``answer_data_q``)
   * - routing and lvs
     - 25 router violations, 8 shorts
     - 851 router violations, 104 shorts
   * - drc
     - not compared here
     - 117 markers in 9 rules (M4, M5 and M6 spacing, V3 to V5), at the router's
       unresolved violations in the west strip, in the 194 windows the deck ran on
   * - ir
     - 8.64% (old grid)
     - 1.66% on VDD, 1.80% on VSS: passes with the rebuilt grid
   * - macros (slice abstract)
     - 11 differences between the tree-stage and final LEF
     - passes
   * - lock, placement, size, grid, structure, design, crossings, equiv, bench,
       parasitics, corners, coverage, gatesim, power, mutants, exceptions,
       constrained, sdc, rtl
     - passed
     - pass

The verdict is ``SIGNOFF FAIL rop_write`` with 20 checks passed. The macros, ir and
record checks ended in ``FAIL`` only because their pending rows had nothing left to
cover, so those rows are removed, and the record check wrote the top's 18 figures to
runs/signoff.csv. The drc check's markers sit where the router left its violations,
and have a pending row of their own. The rebuilt power grid and the
slice's abstract obstructed over its whole area, both waiting for a signed top
since the second round, are therefore closed. The top's hold misses are those of a
tree whose hold repair stopped at its buffer limit and a global route without hold
repair; the reorder of run 36 is the fix in the flow for the next run.
