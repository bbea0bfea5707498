Closure, eighth round (runs 58 to 62)
=====================================

This round reads where the slice's post-route ECO loses the setup that its own
repair reports, and routes the top for the first time since the release run. Run 59
repeats run 53's ECO on the same routed slice, in two rounds. Runs 58, 61 and 62
place the slice again with keep-outs at the lookup macros' pin edges, and run 60
takes run 56's top tree through global and detailed routing. The slice runs went on
3 to 6 threads and the top on 8, side by side. Run 58's ECO was killed when the
machine ran out of memory (four routers at once, 17.4 GB for that one), so its
figures end at the detailed route.

The ECO in two rounds (run 59)
------------------------------

Run 53's ECO started from a routed slice at -122.6 ps and signed at -138.2 ps. Its
log shows where the time went. Setup repair on the extracted database ended at
-36.7 ps in the ECO's own view, with 13 endpoints left. Hold repair followed in the
same session, where the nets that setup repair and the clock edits had changed had
no parasitics (``EST-0027``, wire load models), and found 1,395 endpoints under
hold, against 12 at -30.5 ps before the ECO:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 1395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 999 hold buffers.

The worst path at sign-off, the residency tag SRAM's read data into
``u_lookup.stage4_data[84]``, runs through two of those buffers (``hold10258`` and
``hold10259``, 71 ps at SS), which global route's database does not have. They sit
where the read path shares the flop's D net with a hold path from the port register
``u_queue.input_quad[134]``, which is clocked 62 ps before ``stage4_data`` at FF
(149.4 against 211.6 ps). That hold path signed at +34.8 ps, so most of the delay
was not needed.

The ECO now runs in two rounds, each routed and extracted in full before the next
repair. The setup round makes the clock edits and repairs slew, capacitance and
setup. The hold round starts from the setup round's database and its extraction and
repairs hold alone. Run 59 ran both rounds on run 53's routed slice (4 threads), and
sign-off checked slack, clocks, electrical, routing and IR on the result:

.. list-table:: Run 53's routed slice, one ECO round against two
   :header-rows: 1

   * - Item
     - Run 53 (one round)
     - Run 59 (two rounds)
   * - Cells changed by setup repair and the clock edits
     - 1,499, with the hold buffers
     - 500
   * - Setup after the setup round, extracted
     - not measured
     - -106.9 ps, TNS -36.6 ns; hold -51.7 ps
   * - Hold repair
     - 1,395 endpoints, 999 buffers
     - 1,299 endpoints from -51.7 ps, 304 buffers
   * - Route violations after the ECO
     - 31
     - 41 (28 at the residency lines SRAM's south-east corner)
   * - Sign-off setup at SS
     - -138.2 ps, 971 endpoints, TNS -28.1 ns
     - -109.4 ps, 1,158 endpoints, TNS -38.6 ns
       (``u_combine.stage7_entry[3]`` to ``u_combine.g_bank[0].u_age.count[1]``)
   * - Sign-off hold
     - -31.9 ps at FF, 12 endpoints
     - met at every corner (+4.6 ps)
   * - Slew at SS
     - 69 pins over, worst 548.2 ps
     - 62 pins over, worst 553.9 ps
   * - Clock slew at TT; port register skew at SS
     - 163.3 ps on 87 pins; 84.3 ps on 222 registers
     - 190.2 ps on 88 pins; 85.1 ps on 234 registers (both on
       ``u_lookup.u_translation.lru``)
   * - Routing (sign-off)
     - 17 shorts
     - 14 shorts, at the same corner
   * - IR drop
     - pass
     - pass

The worst setup is 28.8 ps better and hold is met at all three corners, for the
first time in the closure rounds, for 10.5 ns more TNS. The tag SRAM's read path is
no longer the worst, and the combine buffer's stage-7 entry register, which fans out
to every entry's age and busy logic, leads the list.

The setup round's route did not converge. It stopped twice on a pin without access
(``DRT-1231``, the scan enable of an untouched flop beside a changed one), took the
pin's net off and started again in the same session, and after the second restart
its passes held at 10,420 violations, spread over the whole slice. Run 53's ECO had
one such restart and ended with 31. The hold round's route took the rest down to 41.

.. figure:: pictures/rop_slice_run59_route.png

   Run 59's slice after the ECO, as the flow's final report draws it (scaled to
   1,100 pixels and 64 colours with ImageMagick). The lookup macros stand along the
   north edge of the west half, the combine macros in the east half. The router's
   findings are marked at the residency lines SRAM's south-east corner, the fourth
   macro from the west.

Keep-outs at the lookup macros' pin edges (runs 58 and 61)
----------------------------------------------------------

The lowest pins of each lookup macro sit 0.048 um above its bottom edge, and their
M4 wires leave east over the rows just below. The ECO's routes left their
violations at the residency lines SRAM's south-east corner in runs 48, 52, 53 and 59,
where about 50 cells fill those rows. Run 58 placed the slice again from the
floorplan with no cell in a box 4.32 um west and 6.48 um east of each lookup
macro's pin edge and 4.32 um below the macro (6 threads). A hard placement
blockage left the tap and end cells of those rows inside it, and legalisation
stopped on them:

::

   [WARNING DPL-0004] Placed in rows check failed (26).
   [ERROR DPL-0033] detailed placement checks failed.

The rows were then cut at the floorplan instead, ahead of the tap cells (17 rows
under each macro), so the new row ends got their end caps. Run 61 took run 58's
placement with the lookup SRAMs' clocks set by slack (see below) through routing
and the ECO (4 threads).

.. list-table:: Slice placement without and with the keep-outs, at global route
   :header-rows: 1

   * - Item
     - Run 53 (run 48's placement)
     - Run 58 (keep-outs)
     - Run 61 (keep-outs, SRAM clocks by slack)
   * - Setup before repair
     - -286.3 ps, TNS -132.6 ns, 1,925 endpoints
     - -344.9 ps, TNS -223.4 ns, 1,814 endpoints
     - -324.2 ps, TNS -210.6 ns, 1,807 endpoints
   * - Setup after repair
     - -116.9 ps, TNS -48.1 ns
     - -206.8 ps, TNS -174.8 ns, 1,687 endpoints
     - -231.5 ps, TNS -89.1 ns, 1,210 endpoints
   * - Hold repair
     - ended at -24.0 ps
     - ended at -72.7 ps (a translation way SRAM's address)
     - ended at -64.8 ps (a translation way SRAM's write data)
   * - Gcells over
     - 0
     - 79
     - 85
   * - Detailed route
     - 2 violations
     - no violation
     - no violation

The keep-outs cost the lookup stage about 90 ps at global route, against run 53 on
run 48's placement, and the loss is in the lookup SRAMs' paths: in run 61's ECO
the residency lines SRAM read -239.1 ps on its inputs, and the residency tag SRAM
and the translation ways read -249.2 to -295.0 ps on their read data. We read this
as the cut rows taking away sites where the logic that drives and takes those pins
sat in run 48's placement, though with one placement on each side placement noise
is not ruled out. A smaller keep-out (1.08 um west, 2.16 um east and 1.08 um down,
run 62 on 3 threads) lay inside the rows that the macros' halo already leaves free,
so the placement came out as run 48's, and global route read run 53's figures to
the digit (-286.3 ps before repair, clock arrivals within 8.0 ps at the median). It
was stopped there. A size between the two has not been tried, and the keep-outs are
not in the flow.

Run 61 also chose each lookup SRAM's clock level by the worst setup slack over its
pins at the tree stage, with the port budgets of the built tree, instead of by the
level closest to its leaf buffer. Only translation way 1 moved, one level up (56 ps
ahead of its leaf). Against run 58 at global route, on the same placement, setup
repair ended 24.7 ps worse at its worst endpoint and with half the TNS (-89.1
against -174.8 ns) and 477 fewer endpoints. The repair runs differ in far more
moves than that one clock, so the comparison decides nothing, and the choice is not
in the flow either.

Pins without access in the ECO's route (run 61)
-----------------------------------------------

The ECO's route stopped on pins without access (``DRT-1231``) in runs 19, 42, 53 and
59, each time at the scan enable of an untouched flop beside a changed cell, and
restarted in the same session with that pin's net unrouted. In run 59 the second
restart left 10,420 violations. The ECO now also takes the wires off the nets of
every cell within 0.5 um of a changed one. In run 61's setup round that took 8,768
nets off (607 cells changed, 5,329 beside them), and the route ran in one go, from
25,579 violations after its first pass to 7 after its last (52 minutes on 4
threads). The extracted result read -238.0 ps against -283.6 ps before the ECO,
with hold at -57.5 ps for the hold round. The hold round (337 endpoints, 60
buffers, ending at -27.2 ps on a translation way SRAM's write data) took 4,715 nets
off, and its route still stopped twice on pins without access, this time flops'
data pins (``u_evict.g_bank[0].u_bank.g_row[3].row_data[47]`` and
``u_combine.write_data[80]``), and restarted each time. That route had not ended when the runs were stopped, so run 61 has no
sign-off. Taking off the neighbours' nets is not enough, and the restart in the same
session stays the weak point of the ECO's route.

The top routed on the slice's routed views (run 60)
----------------------------------------------------

Run 60 took run 56's top tree (built on run 53's routed slice views, balanced to the
slices' port registers, with a clock buffer every 60 um) through the flow's global
route step and the detailed router on 8 threads. No top had been routed since the
release run (run 33).

.. list-table:: The top at global route and in detailed routing
   :header-rows: 1

   * - Item
     - Run 60
   * - Gcells over after the first route
     - 65 (M2 13, M4 26, M5 1, M6 25)
   * - Clock arrivals at global route against the tree
     - 10,604 of 10,794 later; median 27.6 ps, one pin in ten over 51.9 ps, worst
       +109.3 ps (``u_fill.operand_slice[0]``)
   * - Slew and capacitance repair
     - 470 slew and 12 capacitance violations, 414 buffers, 119 cells resized
   * - Setup repair (11 minutes)
     - 1,163 endpoints, ended at -291.4 ps, TNS -29.5 ns, 655 endpoints
       (``scan_out[8]``)
   * - Hold repair (99 minutes)
     - 1,435 endpoints from -215.7 ps, TNS -31.3 ns, ended at -100.9 ps, TNS
       -3.5 ns (``u_fill.fill_araddr[21]``, ``RSZ-0066``)
   * - Legalisation after repair
     - 61,456 cells, worst move 91.7 um, wire length +4%
   * - Detailed route, violations after each of its 11 passes (1 h 50 min)
     - 51,668, 15,328, 13,716, 3,004, 1,368, 690, 440, 301, 267, 170, 142
   * - The flow's final report (one SPEF for both corners)
     - setup -311.8 ps, TNS -87.1 ns; hold -38.7 ps

The router's 142 violations are 36 shorts, 65 end-of-line keep-outs, 16 end-of-line
spacings, 13 metal spacings and 12 via findings, 81 of them on M2. All but two lie in
one box of 18 by 7 um in the horizontal channel (x = 180.1 to 197.6 um, y = 103.8 to
110.2 um), just west of the vertical channel. The nets there include a clock net of
the range table (``clknet_0_u_range_table.g_surface[2].g_byte[0].last_clk``), and
the cause has not been read further. Run 33 had 851
violations after its passes, most of them in the west strip, from a global route
with 124 gcells over.

Sign-off ran its slack, clocks, electrical, routing and IR checks on run 60's final
database and GDS (7 threads), with the views and GDS of run 53's slice:

.. list-table:: The routed top at sign-off
   :header-rows: 1

   * - Item
     - Run 33 (release run)
     - Run 60
   * - Setup at SS
     - -292.7 ps, 994 endpoints, TNS -44.8 ns
     - -311.8 ps, 1,770 endpoints, TNS -107.8 ns
       (``u_egress1.g_slice[0].hold_full`` to ``egress_value[97]``)
   * - Setup at TT; at FF
     - -83.0 ps; -23.3 ps
     - -166.1 ps; -85.1 ps
   * - Output setup at SS
     - -35.7 ps (``perf_evict[0]``)
     - -143.4 ps (``u_slice2/scan_out[0]`` to ``scan_out[4]``)
   * - Hold at SS; at FF
     - -187.7 ps; -156.5 ps on 3,343 endpoints
     - -19.2 ps on 6 endpoints; -38.2 ps on 403 endpoints
       (``u_fill.skid_address[21]`` to ``u_fill.fill_araddr[21]``)
   * - Port register skew at SS
     - 130.3 ps on 1,063 of 2,395 registers
     - 204.8 ps on 1,870 of 2,396 registers (latest ``u_perf.perf_evict[1]``,
       mean 902.6 ps)
   * - Clock slew at TT
     - 135.0 ps on 13 pins
     - within the limit
   * - Slew at SS
     - 618 pins over, worst 1,189 ps
     - 921 pins over, worst 847.3 ps (``u_egress1.g_slice[0].egress_value[7]``)
   * - Routing
     - 851 violations after the router
     - 141 findings, 37 of them shorts, 139 in the channel box
   * - IR drop
     - pass
     - pass

Hold at the top is down from thousands of endpoints to a few hundred at FF, and
the clock slew passes. Setup at SS lost 19 ps against the release run and the
egress now leads it. The port registers spread over 205 ps at SS around a mean of
902.6 ps, which is the tree's insertion (964 ps to the register groups in run 56)
seen at the ports. The cause of the slew misses has not been read, and the top
has no post-route ECO in ``make signoff`` (``ROP_ECO`` is 0 there). DRC, LVS,
antennas and the other checks were not run on this top.

.. figure:: pictures/rop_write_run60_route.png

   Run 60's routed top, as the flow's final report draws it (scaled to 1,100 pixels
   and 64 colours). The four slices stand in a 2x2 array, the west and east strips
   at the die's short edges. The router's findings are marked in the horizontal
   channel just west of the vertical channel.
