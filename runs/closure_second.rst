Closure, second round (runs 28 to 33)
=====================================

This round found why the post-route ECO's database failed sign-off's routing check,
moved the lookup SRAMs' clock buffers out of the macro row, and made two release
runs of both levels: the first (runs 29 and 30, commit 6647a25) lost its top when
the machine it ran on was replaced during the top's detailed route, and the second
(runs 32 and 33) is the release run. Every figure names its run; the databases are
those of the first full pass (runs 19 and 20) or of a release run.

The ECO's routing findings
--------------------------

Run 26 (runs/closure_first.rst) ended its detailed route with 51 violations by the
router's count, but sign-off's routing check read 23,826 findings on the same
database, 15,835 of them Min_Area on M2 and most of the rest corner spacing on M2
to M4. The ECO stage (flow/scripts/route_eco.tcl) extracted parasitics in its own
session, once before the repair and once after the detailed route, and wrote its
database after the second extraction.

Extraction rewrites the routed wires of the database that it runs on. Run 19's
routed slice (``5_3_fillcell.odb``) written out as DEF before and after
``extract_parasitics`` in one OpenROAD session (single thread, the kit's rule file):

.. list-table::
   :header-rows: 1

   * - DEF of run 19's routed slice
     - Before extraction
     - After extraction
   * - Size
     - 56.7 MB
     - 29.7 MB
   * - ``RECT`` patches in the nets' wiring
     - 71,427
     - 610
   * - ``NEW`` wiring segments
     - 1,000,464
     - 105,660

The patch rectangles are the router's fixes of minimum area and of corners, so a
database written after an extraction in the same session has lost them, which is
what sign-off's check found. It also explains the first form of run 26: with only
the touched nets taken off, the router met the rewritten wires of every other net
(1.86 million violations after its first pass) and stopped on an internal error.

The stage now extracts in a session of its own (flow/scripts/eco_extract.tcl): it
loads the database, extracts, writes SPEF and reports, and writes no database; the
ECO's session reads that SPEF for each corner and writes its own database before
the second extraction. With its wires left intact, the ECO again takes off only the
wires of the nets on new, resized or moved cells.

Run 28 ran that stage on run 19's routed slice (5 threads). The repair was the same
as in run 26 (1,700 cells new, resized or moved; 1,049 hold buffers), and the
incremental global route had already taken the wires off all the touched nets. The
detailed route of those nets stopped 19 minutes into its first pass with
``DRT-1231`` (no access point) on ``u_evict.g_bank[0].u_bank.g_row[0].row_data[54]``'s
scan enable, an untouched flop beside a new cell. The stage then took every signal
wire off and began to route the whole slice again (31,410 violations after the first
pass). That route was stopped in its second pass after about an hour, since with
the release run's two detailed routes its 18 GB would have run the machine out of
memory. So the fix is shown on the extraction and not yet by sign-off's routing
check on a routed ECO database, and the ECO stage runs only when asked for
(``make ... ROP_ECO=1``): with a whole reroute it doubles the detailed route's time.
A further step for the untouched neighbours is to take off the wires of the nets
on cells next to each new cell before the route, as one fix of ``DRT-1231``.

The lookup SRAMs' clock
-----------------------

The four lookup SRAMs stand against the slice's north edge, 42 um tall, their pins
on one side, the clock pin at the far (north) end of that side. The macros obstruct
M1 to M4, and the slice routes up to M5 (vertical), so no horizontal wire crosses
them: the gaps between them are reached only from the south. post_cts.tcl put each
SRAM's clock buffer at its pin, at the north end of its gap, and fed it from the
tree net ``clknet_3_2__leaf_core_clk_regs``, whose driver stands at x = 84.7 um,
y = 69.7 um. That net then runs west under the macro row and climbs three gaps of
42 um (310 um routed for a half-perimeter of 113 um in run 19), and everything on it
(the lookup SRAMs and the flops of nine leaf buffers) came out late at global route
(the first release run's slice, run 29, as in run 23):

.. code-block:: text

   clock_arrivals: 7817 register clock pins, 7817 later and 0 earlier at global route
   clock_arrivals: u_lookup.u_translation.g_way[0].u_way.u_macro/clk     389.2    693.4  +304.2 ps
   clock_arrivals: u_lookup.u_translation.g_way[1].u_way.u_macro/clk     387.7    682.1  +294.4 ps
   clock_arrivals: u_lookup.u_residency.u_tags.u_macro/clk               384.0    648.8  +264.9 ps
   clock_arrivals: u_lookup.u_translation.lru[115]$_DFFE_PP_/CLK         368.2    632.4  +264.2 ps

Late SRAM clocks make both the read path to the stage-4 clock gate (setup) and the
paths into the SRAMs (hold) miss. post_cts.tcl now puts the buffer of an SRAM that
stands against the core's north or south edge at the macro's other end, level with
its pin, so that the buffer's own output climbs the gap and the tree net stays south
of the macro row. Run 31 took the first release run's placed slice (run 29) through the
tree and global route with that change (3 threads):

.. list-table::
   :header-rows: 1

   * - Slice at global route
     - Buffers at the pins (run 29)
     - Buffers at the macros' open end (run 31)
   * - Latest SRAM clock against the tree's estimate
     - +304.2 ps (``g_way[0]``, 693.4 ps)
     - +148.9 ps (``g_way[0]``, 516.9 ps)
   * - Setup at SS before repair
     - -384.1 ps (stage-4 clock gate's enable)
     - -408.3 ps (an SRAM address, before repair_design)
   * - Setup after 1,000 moves of repair
     - -489.3 ps, TNS -43.9 ns, 551 endpoints
     - -113.2 ps, TNS -22.9 ns, 459 endpoints
   * - Hold before repair
     - -243.3 ps, 685 endpoints (the lookup SRAMs' inputs)
     - -48.7 ps, 519 endpoints
   * - Hold repair
     - 18 buffers in 43 min, ended at -155.7 ps
     - 53 buffers in 18 min, ended at -2.4 ps
   * - At the end of the step (``5_global_route.rpt``)
     - setup -489.7 ps, TNS -117.9 ns
     - setup -96.4 ps, TNS -23.3 ns
   * - Gcells over after the route
     - 109
     - 102

Each lookup SRAM's buffer input now comes from ``clknet_2_0_0_core_clk_regs`` (one
level up), and the worst stage-4 enable path is within 113 ps at global route. The
largest clock arrival gap left at global route is 145 ps on the queue's input
registers. The change came after the first release run had started, so runs 29 and 30 do
not have it; the second release run (runs 32 and 33) does.

The top's hold after the tree
-----------------------------

The first release run's top (run 30) reached global route with the same picture as run
24: after the tree, hold repair had inserted 10,967 buffers and stopped at its limit
(``RSZ-0060``), and at global route 3,817 endpoints still missed hold at FF, the
worst by 90.3 ps. In 250 rounds with 341 more buffers the total moved from -87.5 to
-86.1 ns, so at that pace the step would have run for hours. The run was stopped
there, and the top's global route now leaves hold repair out
(flow/scripts/top_pre_grt.tcl); its setup repair stays. The slice's stages of the
same build were unchanged, and ``make signoff`` was started again on that build at
the commit with the change, so run 29's slice was routed again from its global
route and run 30's top from its tree.

What misses is skew, not data paths. On the top's tree-stage database (placement
parasitics, FF, OpenSTA) 4,102 endpoints miss hold. By the leaf buffer that clocks
the capturing flop, 2,175 of them sit on the egress' gated branches (``out_clk``
485, ``egress_clk`` 684, ``hold_clk`` 1,006 over both egress units), 366 on the
ungated register tree, and the rest on the west ports' and the fill unit's gated
branches. The worst path, ``u_l2.g_slice[2].answer_data_q[19]`` to
``u_l2.request_tile[0]`` (-125.5 ps), launches at 461.1 ps through a gated branch
(``u_rsp_gate``) and captures at 636.8 ps on the register tree, where two buffers
that the tree builder's clock-net repair put on a long branch (``wire15440`` and
``wire15439``, 148.6 ps together) sit between ``clkbuf_3_7_0_core_clk_regs`` and
``clkbuf_leaf_24_core_clk_regs``. The top's tree has 231 such buffers on clock
nets, added after the tree's balancing, which the group stepping of
top_post_cts.tcl does not see inside a group. The next steps are a tree without
``-repair_clock_nets`` (the flow's default), with its long branches buffered by the
tree itself (a shorter ``CTS_BUF_DISTANCE``), and the egress' gated branches
balanced against what launches into them, before any hold repair.

The first release run (runs 29 and 30)
--------------------------------------

``make signoff`` on a clean clone of commit 6647a25, in a build folder that started
empty (the slice at 8 threads, the top at 10). The slice was routed and signed; the
top reached its detailed route, and the machine was then replaced, which ended the
run and took its build folder with it. The slice's figures below are from its
sign-off report as read during the run (``SIGNOFF FAIL rop_slice``); the report
itself is gone with the build.

.. list-table::
   :header-rows: 1

   * - Run 29, rop_slice
     - Figure
   * - Global route
     - setup -489.7 ps at SS, TNS -117.9 ns; 109 gcells over
   * - Detailed route
     - 38 minutes at 8 threads; 20 violations left
   * - slack
     - setup -516.4 ps at SS (1,096 endpoints, TNS -118.3 ns; ``u_queue.head[2]``
       to a lookup way's write data), -220.2 ps at TT, -71.1 ps at FF (a stage-4
       clock gate's enable); hold -119.5 ps at FF (40 endpoints), -80.2 ps at TT,
       -21.6 ps at SS
   * - clocks
     - port register skew 185.3 ps at SS (``u_lookup`` ``lru[115]``); clock slew
       262.9 ps at TT, 216 pins over 60 ps
   * - electrical
     - 373 pins over the slew limit at SS, worst 720.7 ps
   * - routing and lvs
     - M4 shorts at the residency tag macro's pins (x = 48 um); one short between
       the supplies, ``_01717_`` and ``head_tile[8]``
   * - Passed
     - 22 checks, among them drc, ir, bench, gatesim, coverage, mutants, power and
       equiv

The slice of run 29 is the one whose lookup SRAM clocks came out 304 ps late
(above); its setup, hold and port skew figures are those of that net. The top (run
30) ended global route at -267.7 ps of setup, TNS -21.4 ns, with 86 gcells over
(45 on M6, 30 on M4, 11 on M2) and clock arrivals up to 170 ps later than the
tree's estimate.

The top's tree without the clock-net repair (run 34)
----------------------------------------------------

The clock-net buffers found above suggested building the top's tree with its long
branches buffered by the tree builder itself (``-distance_between_buffers 50``) and
without ``-repair_clock_nets``. Run 34 took the release run's placed top (run 33)
through the tree stage that way (3 threads), with everything else as in the flow:

.. list-table::
   :header-rows: 1

   * - Top, tree stage
     - Flow's tree (run 33)
     - Without clock-net repair (run 34)
   * - Clock-net buffers after the tree (``RSZ-0048``)
     - 8
     - none
   * - Register groups brought to (SS, mean)
     - 954.4 ps with 1,057 buffers
     - 1,049.7 ps with 1,396 buffers
   * - Setup endpoints before repair
     - 494, worst -434.7 ps
     - 580, worst -433.3 ps
   * - Hold endpoints when hold repair starts (FF)
     - 8,618
     - 9,557
   * - Hold repair
     - stopped at its buffer limit (``RSZ-0060``)
     - stopped at its buffer limit (``RSZ-0060``)

In run 33's tree the clock-net repair added only 8 buffers, so it is not what
spreads the arrivals, and the change made the groups later and the hold misses more.
It is not in the flow. The hold misses come from the gated branches and the register
groups that top_post_cts.tcl steps, which is where the next attempt must start.

(Correction, third round: the reading below was made with the platform's clock wire
estimate instead of the tree stage's, and its spread does not exist; with the tree
stage's estimate the same pins arrive between 932.5 and 972.6 ps at SS. See
runs/closure_third.rst, A correction.)

The top's register clock arrivals after the tree stage were read on run 33's
``4_cts.odb`` (OpenROAD, placement parasitics, both corners loaded). The 10,691 top
register clock pins arrive between 946.5 and 1,081.9 ps at SS (498.2 to 636.4 ps at
FF), although top_post_cts.tcl brought every group to a mean of 954.4 ps. The spread
sits between leaf nets, not inside them (0.1 to 2.4 ps within a net), and the latest
nets all hang below one clock gate, ``u_egress1.g_slice[0].u_hold_gate``. Its clock
path at SS:

.. code-block:: text

   2    9.0   24.3   48.8 1573.1 ^ clkbuf_leaf_57_core_clk/Y (BUFx12_ASAP7_75t_L)
               38.1    9.3 1582.4 ^ max_length15465/A (BUFx16f_ASAP7_75t_SL)
   1   28.7   18.9   24.3 1606.7 ^ max_length15465/Y (BUFx16f_ASAP7_75t_SL)
              330.7   99.1 1705.8 ^ clock_step_27115740/A (BUFx4_ASAP7_75t_L)
   1    0.6   25.3   61.4 1767.2 ^ clock_step_27115740/Y (BUFx4_ASAP7_75t_L)

The gate's clock comes through a long-wire buffer (its ``max_length`` name is that of
the resizer's long-wire repair, not of the tree builder),
and then over a wire of 99 ps with a slew of 331 ps into the first step buffer,
whose own delay that slew doubles. Why the stepping ended 125 ps past its target on
these groups was not found in this round: the step buffers stand at the gate, so
the wire was there when the stepping measured. The next attempt is to keep the
placement stage's buffers off the clock nets, to place the step buffers at the
driver's end of such a wire, and to measure the groups again after the stepping.

The release run (runs 32 and 33)
--------------------------------

``make signoff`` on a clean clone of commit d5cfa33, in a build folder that started
empty on a new machine, with the slice at 8 threads and the top at 10. It has the
lookup SRAMs' clock buffers at the macros' open end, the top's global route without
hold repair, and no post-route ECO (``ROP_ECO`` unset). The slice (run 32):

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Run 29
     - Run 32
   * - Global route, setup at SS
     - -489.7 ps, TNS -117.9 ns
     - -96.4 ps, TNS -23.3 ns
   * - Global route, gcells over
     - 109
     - 102
   * - Detailed route
     - 20 violations
     - 0 violations (1 h 24 min at 8 threads, beside the top's route)
   * - Setup at SS (sign-off)
     - -516.4 ps, 1,096 endpoints, TNS -118.3 ns
     - -111.2 ps, 539 endpoints, TNS -24.3 ns; met at TT and FF
   * - Hold (sign-off)
     - -119.5 ps at FF (40 endpoints)
     - -26.3 ps at SS, -24.3 ps at FF (18 endpoints); the five paths of the report run
       from inputs to the queue's input register, worst ``in_offset[11]``
   * - Clock slew at TT
     - 262.9 ps, 216 pins over 60 ps
     - 185.7 ps, 132 pins over
   * - Port register skew at SS
     - 185.3 ps
     - 66.0 ps (limit 46.9), 30 registers over
   * - Slew at SS
     - 373 pins over 320 ps, worst 720.7 ps
     - 269 pins over, worst 565.1 ps
   * - Routing and LVS (sign-off)
     - shorts at the residency tag macro, one supply short
     - clean

The slice's verdict is ``SIGNOFF FAIL rop_slice``, with 22 checks passed, slack,
clocks and electrical open, and routing, lvs and record failing only because their
pending rows had nothing left to cover; those rows are now removed. The record
check wrote the slice's 17 figures to runs/signoff.csv. The worst setup path still
ends at the stage-4 clock gate's enable, now from the way SRAM's read data
(``rd_out[24]``), with the SRAM clocked at 405 ps:

.. code-block:: text

   1   28.4777    0.0419    0.0997    0.3726 ^ sram_clock_buffer_6/Y (BUFx12_ASAP7_75t_L)
                  0.0802    0.0324    0.4051 ^ u_lookup.u_translation.g_way[0].u_way.u_macro/clk (fakeram7_256x34)
   1    2.3377    0.0078    0.2398    0.6449 ^ u_lookup.u_translation.g_way[0].u_way.u_macro/rd_out[24] (fakeram7_256x34)
   ...
                  0.0722    0.0205    1.0822 ^ u_lookup.u_stage4_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)

The top of the release run (run 33) was built on the slice's tree-stage views, which
are now the same abstract as the routed slice's (the two LEF files compare equal
byte for byte). Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 30
     - Run 33
   * - Tree, hold endpoints when repair starts (FF)
     - 7,691, stopped at the buffer limit
     - 8,618, stopped at the buffer limit
   * - Global route, setup at SS
     - -267.7 ps, TNS -21.4 ns
     - -331.9 ps, TNS -29.3 ns
   * - Global route, gcells over
     - 86 (M6 45, M4 30, M2 11)
     - 124 (M6 84, M4 26, M2 13)
   * - Latest clock arrival against the tree's estimate
     - about +170 ps
     - +258.4 ps (``u_regfile`` counters)
   * - Detailed route
     - cut off with the machine
     - 51,069 violations after the first pass (about an hour at 10 threads, most of
       it beside the slice's route), still routing when the run was stopped

The top's clock arrivals at global route come out up to 258 ps later than the
tree's estimate, as the slice's lookup net did before its fix; at the top the
cause has not been read yet. The slice now routes clean and its setup miss is a fifth
of what it was, so the top's tree, its hold after the tree and its clock routing
are the work that now stands between the unit and sign-off. The run was stopped
before the top's detailed route ended (17,111 violations after its second pass), so
the top has no routed database, sign-off, own checks or
hand-off views from it. Because the flow's stages are stamped by the content of
their inputs, ``make signoff`` on the same build folder goes on from the top's global
route.

Own checks on the slice of run 32, run outside ``make signoff`` from this
checkout's scripts on the release build (the own-check step of ``make signoff`` did
not run):

.. code-block:: text

   check_vt_share: PASS, SLVT 7.7% in rop_slice, limit 35.0%
   pass: utilisation 52.2% (cells 6052 um2, macros 3248 um2, core 17811 um2)
   pass: core_clk chains 0, 1 of 3904 to 3905 flops
   check_floorplan: PASS
   scan_shift: chain  0 core_clk, 3905 flops in the order of the report, 0 inverters, 0 lockup latches, 124 buffers, inverted
   scan_shift: chain  1 core_clk, 3904 flops in the order of the report, 0 inverters, 0 lockup latches, 119 buffers, not inverted
   scan_shift: rop_slice PASS
