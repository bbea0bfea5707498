Closure, seventh round (runs 53 to 57)
======================================

This round reads why the clock trees come out later at global route than they were
built, and why the top's hold repair meets thousands of endpoints. Run 53 takes
run 48's placed slice (the RTL of commit 72b4506) through the tree, routing and the
post-route ECO with the clock wires estimated as global route gives them. Runs 54
and 55 take run 49's placed top through its tree and global route on the views of
run 48's routed slice, balanced first to the view's latest flop (54) and then to the
slice's port registers (55). Runs 56 and 57 build the top's and the slice's trees
again with a clock buffer every 60 um. The slice's and the top's runs went side by
side on 8 and 7 threads.

Clock nets at global route
--------------------------

The floorplan stores the clock layer range in the database (M4 and M5 in the slice,
M4 to M7 at the top), and the global router found every clock net (``GRT-0019``,
1,142 in the slice). Setting the range again before the route changed nothing,
figure for figure. The guides that run 48's global route wrote show why the
clocks still ran low: the nets into and out of the leaf buffers had 76% of their
guide length on M1 to M3, the signal nets 73%, and the net that feeds the
translation LRU's leaf buffer ran 22 um on M3. The router holds only part of the
tree to the clock layers. At the top, M5 to M7 moved the upper tree nets off M4
(22% to 6% of their guides) onto M6 and M7, where the crossing buses run over the
slices, and the clocks came out later, not earlier (81.1 ps at the median against
57.7 ps).

The tree was sized for M5 (0.0193 kohm and 0.172 fF a micron). We kept run 48's
and run 49's trees, routed them globally once, and compared each register's clock
arrival with global-route parasitics against the placement estimate at several
wire values:

.. list-table:: Global route minus estimate, register clock arrivals
   :header-rows: 1

   * - Clock wire estimate (kohm/um, fF/um)
     - Slice, median / one pin in ten / worst
     - Top, median / one pin in ten / worst
   * - 0.0193, 0.172 (M5, the tree's own)
     - +22.0 / +45.1 / +143.0 ps
     - +57.7 / +96.6 / +167.6 ps
   * - 0.0514, 0.1445 (the platform's clock value)
     - +17.8 / +37.5 / +116.0 ps
     - +25.0 / +47.8 / +104.4 ps
   * - 0.0193, 0.22
     - +3.1 / +22.9 / +127.1 ps
     - not run
   * - 0.0193, 0.24
     - -5.2 / +13.3 / +119.3 ps
     - -4.5 / +20.1 / +101.1 ps
   * - 0.025, 0.25
     - -13.2 / +4.7 / +106.9 ps
     - -30.3 / -3.9 / +69.1 ps

A higher resistance moved the median little, so the difference is mostly
capacitance: routed clock wires are longer than the estimate's Steiner trees and
carry via stacks at every sink. Both levels now build their trees with 0.0193 kohm
and 0.235 fF a micron (``ROP_CLOCK_WIRE_RC``), and the global route step compares
against the same estimate. The worst pins stay 100 ps or more apart, on nets that
global route takes far from their Steiner tree, and no wire value removes that.

Run 53: the slice with the fitted estimate
-----------------------------------------

.. list-table:: Slice from run 48's placement
   :header-rows: 1

   * - Item
     - Run 48 (M5 estimate)
     - Run 53 (fitted estimate)
   * - Clock arrivals at global route against the tree, absolute difference, median
       / one pin in ten / worst
     - 22.0 / 45.1 / 143.0 ps
     - 8.0 / 17.7 / 103.1 ps (``u_lookup.u_translation.lru``)
   * - Setup before repair at global route
     - -197.0 ps, TNS -173.0 ns, 1,893 endpoints
     - -286.3 ps, TNS -132.6 ns, 1,925 endpoints (``u_lookup.stage4_data[29]``)
   * - Setup after repair at global route
     - -52.0 ps, TNS -7.3 ns
     - -116.9 ps, TNS -48.1 ns (``u_lookup.stage4_tile[3]``)
   * - Hold repair at global route
     - 727 endpoints from -95.8 ps, ended at +2.3 ps
     - 611 endpoints, ended at -24.0 ps with 42 buffers
   * - Detailed route
     - no violation (30 minutes)
     - 2 violations (28 minutes), shorts at a translation way SRAM's pin
       (x = 31.3 um, y = 71.8 um)
   * - Routed, before the ECO (the ECO's extraction)
     - -179.3 ps, TNS -93.6 ns
     - -122.6 ps, TNS -95.5 ns; hold -30.5 ps
   * - ECO
     - 7 leaves split, 54 gates later, 152 port registers moved, 127 hold buffers;
       1 route violation
     - 7 leaves split, 52 gates later, 999 hold buffers, 1,499 cells changed; 31
       route violations
   * - Sign-off setup at SS
     - -109.7 ps, 673 endpoints, TNS -19.1 ns
     - -138.2 ps, 971 endpoints, TNS -28.1 ns (the residency tag SRAM's read data
       to ``u_lookup.stage4_data[84]``)
   * - Sign-off hold at FF
     - -88.4 ps, 114 endpoints
     - -31.9 ps, 12 endpoints (translation LRU scan links)
   * - Clock slew at TT; port register skew at SS
     - 270.8 ps on 145 pins; 143.3 ps on 145 registers
     - 163.3 ps on 87 pins; 84.3 ps on 222 of 1,390 registers (both on
       ``u_lookup.u_translation.lru``)
   * - Slew at SS
     - 27 pins over, worst 370.1 ps
     - 69 pins over, worst 548.2 ps
   * - Routing (sign-off)
     - 1 violation
     - fail, 17 shorts, most at the residency lines SRAM's south-east corner
       (x = 82.0 to 82.5 um, y = 56.3 to 57.0 um)
   * - IR drop
     - pass
     - pass

Sign-off ran its slack, clocks, electrical, routing and IR checks on run 53's final
database (6 threads). The fitted estimate did what it was for: the slice's clocks
at global route now match the tree to 8 ps at the median, against 22 ps, and the
routed slice came 57 ps better than run 48's (-122.6 against -179.3 ps). The
post-route ECO then lost 16 ps (it lost 35 ps in run 47 and gained in runs 48 and
52), and its route left violations at the residency lines SRAM's corner, as in
runs 48 and 52. The lookup's stage-4 registers, whose loads come from the lookup
SRAMs' read data through the tag compare, start global route 89 ps worse than in
run 48 and stay the worst path through the repair. At the tree stage that path met with 34 to 39 ps in both runs,
so the loss comes at global route, on the SRAM's clock buffer (32.5 fF, 85 ps of
slew at the macro's clock pin at the tree stage) and the read data's nets.

The translation LRU registers stay the latest at global route. A global route of
run 53's tree (7 threads) read their clock with both estimates at SS: the tree's
third level, ``clkbuf_3_2__f_core_clk_regs``, drives 16 leaf buffers on a net of
38.9 fF by the estimate and 60.6 fF as routed, and the stage into the LRU's leaf
buffer ``clkbuf_leaf_4_core_clk_regs`` takes 190.2 ps as routed against 69.9 ps
estimated. That leaf sits beside the lookup SRAMs, and its branch of the net is the
long one. A tree level with fewer and closer sinks, or a buffer on that branch, is
the next step there.

Runs 54 and 55: the top on the routed slice's views
---------------------------------------------------

Run 49's top started its hold repair at global route on 2,140 endpoints. A global
route of that tree, read by start and end point (4 threads), gave 716 endpoints at
SS and 2,132 at FF, and at FF 1,134 of them ran from a slice's output into the
egress registers. The top's tree balances each slice as a register group at its
clock pin's arrival plus the Liberty view's ``max_clock_tree_path``, which is the
slice's latest flop. In run 48's routed slice that is 454.2 ps at SS and 318.7 ps
at FF, while the 1,392 registers that face the slice's ports average 316.7 ps at
SS. Balanced to the latest flop, the top's registers sit well after the slice
registers that launch into them.

Run 54 built the top's tree on the views of run 48's routed slice, with the fitted
wire estimate and the clock steps legalised before their delays are read. The
register groups came to 1,022.1 ps at SS (run 49: 818.8 ps) with 949 step buffers,
and the tree stage's hold repair met 4,452 endpoints from -284.1 ps and stopped at
its limit of 11,053 buffers at -198.2 ps (``RSZ-0060``). Its worst path after those
buffers, at FF:

::

   282.7 ^ u_slice0/core_clk (rop_slice)
   528.1 v u_slice0/miss_surface[0] (rop_slice)
   569.0 v u_l2.request_surface[0]$_DFF_P_/D
   681.7 ^ u_l2.request_surface[0]$_DFF_P_/CLK
  -125.8   slack (VIOLATED)

The slice's views now carry the port registers' mean clock latency
(``rop_slice_CORNER.clock``, written by write_abstract.tcl), and the top balances a
slice to it. Run 55 repeated run 54 so:

.. list-table:: Top from run 49's placement
   :header-rows: 1

   * - Item
     - Run 49 (tree-stage views, M5 estimate)
     - Run 54 (routed views, latest flop)
     - Run 55 (routed views, port registers)
   * - Register groups at SS; step buffers
     - 818.8 ps; 660
     - 1,022.1 ps; 949
     - 1,022.1 ps; 971
   * - Tree stage's hold repair
     - 3,274 endpoints, 6,463 buffers
     - 4,452 endpoints from -284.1 ps, stopped at 11,053 buffers, -198.2 ps
     - 3,786 endpoints from -172.0 ps, ended at +0.0 ps with 8,262 buffers
   * - Skew between the clocks at the crossing, SS / FF (tree stage)
     - 31.8 / 16.7 ps
     - 82.3 / 40.5 ps
     - 82.3 / 40.5 ps
   * - Clock arrivals at global route against the tree, median / one pin in ten /
       worst
     - 57.7 / 96.6 / 167.6 ps
     - 16.9 / 49.9 / 93.1 ps
     - 25.2 / 67.9 / 232.2 ps (``u_base_table``)
   * - Gcells over at global route
     - not read
     - 79
     - 104
   * - Setup repair at global route
     - -435.7 to -361.0 ps, TNS -16.0 ns
     - not run
     - -378.4 to -391.3 ps, TNS -101.2 ns (``u_west.g_port[3]`` head gate's
       enable)
   * - Hold at global route, before repair
     - 2,140 endpoints, -102.7 ps (run 47)
     - not run
     - 2,286 endpoints, -144.3 ps, TNS -75.8 ns, most into the egress

Balancing to the port registers took the tree stage's hold repair from a stopped
repair to a finished one (3,786 endpoints, 8,262 buffers, within the limit of
11,053), but global route brought 2,286 hold endpoints back, as many as before.
The setup miss at global route grew at the west strip's head gates, and the skew
between the clocks at the crossing is 82.3 ps at the tree stage in both runs
(limit 30), where the ``ctrl_clk`` root delay overshot by 30 ps with 38 buffers.

The late pins at global route sit on two nets of the tree's upper part. A second
global route of run 55's tree (6 threads) read the two worst hold paths with both
estimates, at FF:

.. list-table:: Capture clock of ``u_egress1.g_slice[1].egress_value[244]``, FF
   :header-rows: 1

   * - Stage
     - Tree estimate
     - Global route
   * - ``clkbuf_leaf_56_core_clk`` (BUFx12, 3 sinks)
     - 34.8 ps, 43.6 fF
     - 56.7 ps, 66.0 fF
   * - ``delaybuf_82_core_clk`` (BUFx12, 2 sinks)
     - 39.2 ps, 43.5 fF
     - 112.3 ps, 64.2 fF
   * - ``clock_step_34215453`` (BUFx4, the egress gate's step)
     - 61.5 ps
     - 116.5 ps
   * - Register's clock pin
     - 600.1 ps (hold met by 6.1 ps)
     - 764.1 ps (hold missed by 118.5 ps)

Each of those BUFx12 cells drives about 170 um of wire with a handful of sinks, and
global route made each net half as heavy again, with the delay of each stage
doubled or tripled. ``u_base_table``'s gate hangs on the same branch (+232.2 ps). The
tree builder buffers long nets only where its wire estimate says it must, so run 56
repeated run 55 with a buffer every 60 um (``CTS_BUF_DISTANCE``, 7 threads) and read
global route with the same probe:

.. list-table:: Top, run 55 against run 56
   :header-rows: 1

   * - Item
     - Run 55
     - Run 56 (buffer distance 60 um)
   * - Register groups at SS; step buffers
     - 1,022.1 ps; 971
     - 964.0 ps; 768
   * - Setup after the tree stage's repair
     - -115.3 ps, 195 endpoints (run 54: -229.4 ps)
     - -122.2 ps, 407 endpoints
   * - Tree stage's hold repair
     - 3,786 endpoints, 8,262 buffers
     - 3,602 endpoints, 8,165 buffers, ended at +0.0 ps
   * - Skew between the clocks at the crossing, SS / FF
     - 82.3 / 40.5 ps
     - 58.1 / 34.2 ps
   * - Clock arrivals at global route against the tree, median / one pin in ten /
       worst
     - 25.2 / 67.9 / 232.2 ps
     - 27.6 / 51.9 / 109.3 ps (``u_fill``, 10,604 of 10,794 pins later)
   * - Before repair at global route, setup / hold
     - -378.4 ps / -144.3 ps
     - -308.2 ps / -72.9 ps
   * - Setup repair at global route (the flow's own step)
     - -378.4 to -391.3 ps, TNS -101.2 ns, 1,114 endpoints
     - -271.1 to -291.4 ps, TNS -29.5 ns, 655 endpoints (``scan_out[8]``)
   * - Hold at global route, after setup repair
     - 2,286 endpoints, -144.3 ps, TNS -75.8 ns
     - 1,435 endpoints, -215.7 ps, TNS -31.3 ns (``u_fill.ar_space``)

Run 56 then ran the whole global route step of the flow on that tree. The worst pin's
lateness halved, setup's total miss after repair fell to less than a third, and
hold repair started on 1,435 endpoints, against 2,140 in run 47 and 2,286 in run 55.
The worst hold endpoint after setup repair is a fill-unit register
(``u_fill.ar_space``), 143 ps worse than the worst before setup repair; its path
was not read. After 45 minutes the hold repair had taken TNS from -31.3 to
-10.9 ns, with the worst endpoint at -122.8 ps (``u_fill.fill_araddr[21]``) for its
last 500 iterations. It was still running when this record was written, so run 56
has no legalised global route, no detailed route and no sign-off. Nearly
every pin now comes later than the tree, by 28 ps at the median, so the fitted
capacitance, taken on trees without a buffer distance, is a little low for trees
with one. The buffer distance is in the top's configuration from here.

Run 57: the slice with a buffer distance
----------------------------------------

Run 57 took run 53's placement through the tree with the same 60 um buffer distance
(8 threads) and read global route with the probe of run 56.

.. list-table:: Slice at global route, before repair
   :header-rows: 1

   * - Item
     - Run 53
     - Run 57 (buffer distance 60 um)
   * - Clock arrivals against the tree, median / one pin in ten / worst
     - 8.0 / 17.7 / 103.1 ps
     - 10.6 / 30.2 / 87.1 ps (``u_combine.write_data``; the LRU leaf +79.8 ps)
   * - Setup
     - -286.3 ps, TNS -132.6 ns
     - -217.4 ps, TNS -221.2 ns
   * - Hold
     - not read
     - -72.1 ps

The worst pins came earlier, but the spread and the total setup miss grew, so the
slice keeps its tree without a buffer distance.

What the round leaves
---------------------

- The lookup's stage-4 registers, loaded from the SRAMs' read data through the tag
  compare, are the slice's worst setup path again (-138.2 ps signed in run 53). The
  SRAMs' clock buffers drive long nets with 85 ps of slew at the macros' clock pins
  at the tree stage, and global route makes the path 89 ps worse than in run 48.
- The post-route ECO still loses setup against the routed database (-122.6 to
  -138.2 ps in run 53) and its route leaves shorts at the residency lines SRAM's
  south-east corner (runs 48, 52 and 53). The macro spans x = 65.66 to 82.38 um
  and y = 56.78 to 98.78 um with its pins on the east edge from the bottom up, and
  the rows just under that corner (x = 80.7 to 85.9 um, y = 53.2 to 56.7 um) hold
  about 50 cells in run 53's final database, nine of them combine stage-6 data
  registers with their inverters, so the wires of those cells and the access to
  the macro's lowest pins meet at the corner. A placement keep-out under the
  corner has not been tried, and it needs a new placement.
- The translation LRU leaf is the slice's latest clock at global route (103 ps after
  the tree in run 53), and its registers carry the slice's clock slew and port
  register skew misses.
- The top's register groups sit at 964 ps at SS, twice the insertion budget, mostly
  in the tree builder's delay chain that matches the slices' Liberty insertion (the
  latest flop, not the port registers). Its clocks still come 28 ps late at the
  median at global route with the buffer distance, and the skew between the clocks
  at the crossing is 58.1 ps at the tree stage.
- Runs 54 to 56 did not route the top, and the new order of ``make signoff`` (the
  top's tree after the slice's views) has not run end to end.
