Integration of rop_write
========================

``rop_write`` is one render backend's sparse render-target write unit, and the GPU
places sixteen of them. Each is a hard block of 433.728 x 213.84 um in ASAP7 that
takes quads on its west edge, sends 64-byte blocks and fill reads on its east edge,
and is programmed over AXI4-Lite on its north edge. Inside, four copies of the
hardened slice ``rop_slice`` sit in a 2x2 array between a west strip (input
registers, surface check, crossbar) and an east strip (egress, fill unit, the two L2
SRAMs). This note gives what a chip integrator needs to place, power, clock and test
the unit. What the ports do is specified in the interface specification.

The figures below come from the release run, one ``make signoff`` of commit d5cfa33
on a clean clone, in which the routed slice is run 32 and the routed top run 33
(record "Closure, second round", section "The release run (runs 32 and 33)", and
record "Closure, third round", section "The release run's top (run 33), continued").
Both levels are routed and signed in that run, and neither is signed off. The
slice's sign-off ends in ``SIGNOFF FAIL``, and so does the top's, whose detailed
route ended with 851 violations after the router's 11 passes. The
open items at the end still move these figures. Each table or sentence names its
run. Where run 33 has no figure of its own, the figure of run 20 (commit f8014fe) is
kept and says so. Figures that rest on the SRAMs' typical-only views, or on the
slice's Liberty view at the top, are marked as estimates.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/rop_slice``
and ``build/handoff/rop_write``, and lists every file with its size, sha256, build
folder, sign-off date and verdict, and commit in ``build/handoff/MANIFEST.csv``. It
fails before it writes anything when an input is missing, or when the GDS, the
database, the SDC or the slice's views differ from the files that the level's
sign-off run read.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Written by
   * - Layout
     - ``LEVEL.gds``
     - the flow's final GDS, as sign-off judged it. The top's has the routed slice
       merged in four times. The SRAMs are empty cells, because the kit has no
       layout for them.
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the final database, then every metal layer up to
       the level's top routing layer and its supply pin layers obstructed over the
       whole outline with the pins cut out
   * - Timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model`` on the final database, one corner a session, with
       extracted parasitics and without input drivers
   * - Netlist
     - ``LEVEL.v``, and ``LEVEL.pg.v`` with supply pins
     - sign-off's export of the final database
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction. ASAP7 has one set of rules, so the three hold the
       same values.
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed SDC of each mode, which sources the sign-off command's
       ``sdc.tcl`` for the mean clock arrival

The Liberty library names keep the flow's corner names (``rop_write_slow``,
``rop_write_typical``, ``rop_write_fast``). The timing views are written with
``scan_en`` free and a clock source latency of 0, so the GPU's own source latency
is added on top. Only the slice's views are read by the top's sign-off. The top's
Liberty files and LEF of run 20 read without a warning in OpenSTA and OpenROAD, but
no chip-level run has used them yet. In the release run ``make handoff`` wrote the
24 views of both levels from the signed databases of runs 32 and 33
(``handoff: PASS, 24 files``), each listed in the manifest with the verdict
``FAIL`` of its level's sign-off and commit d5cfa33.

Outline and placement
---------------------

The unit is a ``CLASS BLOCK`` macro of 433.728 x 213.84 um (92,748 um2), about twice
as wide from west to east as it is tall. Quads come in on the west edge and blocks
leave on the east edge, so the unit is meant to sit with its west edge towards the
color and depth pipes and its east edge towards the memory fabric.

The signal pins are on M4 on the west and east edges and on M5 on the north and south
edges. M4 is horizontal and M5 vertical in ASAP7, so the unit can be placed in R0,
MX, MY or R180 with every pin still along its layer's preferred direction. A
rotation by 90 degrees would put the pins against it. Only R0 has been built and
checked. The abstract obstructs M1 to M9 over the whole outline, so no chip routing
may cross the unit.

The slices and the L2 SRAMs are placed as follows (run 33, from the top's tables,
the same places as in run 20).
The south slices are mirrored about the horizontal axis, so that every slice's
clock, request and control pins face the horizontal channel.

.. include:: integration_rop_write.inc
   :start-after: .. macros

Pins
----

The tables are generated by ``make integration-tables``
(scripts/integration_tables.tcl) from the final database of each level. The slice's
tables come from run 32 and the top's below from run 33. Coordinates are pin centres
from the unit's lower left corner. The 1,752 signal pins are those of the interface
specification. The AXI4-Lite port, the clocks and the resets are on the north edge
over the vertical channel, and the perf events and the scan ports at its south end.

.. include:: integration_rop_write.inc
   :end-before: .. macros

Power
-----

The unit is fed on M8 and M9 and has one supply pair, ``VDD`` and ``VSS`` (0.7 V
at TT). The supply pins are the M9 straps of each net, and the chip's grid must
connect to them from above. Below M8 the unit's own grid runs through M7 and M6 down
to the slices' M5 straps and the top's rows.

In run 20 both layers carried straps 1.6 um wide, M8 horizontal and M9 vertical,
with a VDD and a VSS strap 0.4 um apart in every 21.6 um, and the supply pins were
the twenty M9 straps of each net. Commit d5cfa33 builds a denser grid (record "Top
power grid sized from the drop of each segment"), with M8 and M9 straps 2.0 um wide,
M8 pairs every 5.5 um and M9 pairs every 10.8 um. In run 33 the supply pins are the
40 M9 straps of each net.

The specification gives no bump map. For the static IR drop we assume one bump of
each rail about every 43 by 50 um. Along x the bumps sit on M9 straps, VDD and VSS
in turn, so that each rail has a bump every 43.2 um (VDD from x = 5.08 um, VSS
from x = 24.68 um). There are four rows 50 um apart (y = 25.92, 75.92, 125.92 and
175.92 um), and each bump's 16 um pad feeds its strap at three points 6 um apart.
These feed points are an assumption of the unit, written into the top's sign-off
configuration (signoff/rop_write.toml, ``[power]``). The GPU's bumps must be at least
as dense over the unit for the drop figures below to hold.

The limit of 3% a rail is shared as 1% inside a slice and 2% at the top, with 2.5 mW
for each SRAM.

.. list-table:: Static IR drop, at the sustained workload's power (TT)
   :header-rows: 1

   * - Level
     - Drop
     - Limit
     - Run
   * - ``rop_slice``, fed on its M5 straps
     - 0.87% on VSS (6.1 mV), 0.70% on VDD (4.9 mV), an estimate
     - 1%
     - 32
   * - ``rop_write``, fed at the assumed bumps, with the grid of commit d5cfa33
     - 1.80% on VSS (12.6 mV), 1.66% on VDD (11.6 mV), an estimate
     - 2%
     - 33

With run 20's grid the top's drop was 8.64% on VDD (60.5 mV), four times its limit,
which is why commit d5cfa33 has the denser grid. In run 33 the worst VDD node is at
the upper L2 SRAM (``u_l2.u_line_high.u_macro``) and the worst VSS node at a delay
buffer of the ``core_clk`` tree in the vertical channel between ``u_slice0`` and
``u_slice2``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Logic
   * - ``core_clk``
     - 938 ps (1.066 GHz)
     - 10 ns
     - everything but the AXI4-Lite slave
   * - ``ctrl_clk``
     - 1,876 ps (533 MHz)
     - 10 ns
     - AXI4-Lite slave only

``ctrl_clk`` is ``core_clk`` divided by two in the GPU's clock generator, and every
rising edge of ``ctrl_clk`` must arrive at the unit's pin together with a rising
edge of ``core_clk``. The paths between the two clocks are timed, not synchronized,
so the phase at the pins is part of the timing. There is no clock output, and the
slices see ``core_clk`` only.

Insertion delay from the pins to the registers, as the top's Liberty views give it
(``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge), and the mean
arrival at the top's own registers as sign-off measured it. The views time the slices
through their Liberty, so these are estimates. Both come from run 33.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` earliest / latest
     - ``ctrl_clk`` earliest / latest
     - Mean arrival, ``core_clk`` / ``ctrl_clk``
   * - SS
     - 483 / 958 ps
     - 953 / 973 ps
     - 947 / 975 ps
   * - TT
     - 389 / 747 ps
     - 701 / 716 ps
     - 704 / 716 ps
   * - FF
     - 334 / 626 ps
     - 550 / 562 ps
     - 570 / 561 ps

The SDC and sign-off take the two rising edges as coincident at the pins, with the
uncertainty of 28 ps for setup and 8 ps for hold on both clocks. Any skew that the GPU
adds between the pins moves every path between the clocks one way or the other. If
``ctrl_clk`` arrives later than ``core_clk`` by some amount, the paths from
``ctrl_clk`` to ``core_clk`` lose that much setup slack and the paths from
``core_clk`` to ``ctrl_clk`` lose that much hold slack. An early ``ctrl_clk`` costs
the other two. The skew at the pins must therefore stay inside the worst of these
slacks. In run 33 (scripts/boundary_margins.sh on the top's sign-off tables, over the
endpoints whose worst path crosses) the hold from ``ctrl_clk`` to ``core_clk``
already fails at every corner, so the unit tolerates no early ``ctrl_clk`` at all,
and a late one by 24.2 ps at most. The failing hold paths run from the slave's read
address (``u_csr_slave.read_addr[5]``) to ``u_regfile.captured_addr[5]``, one
endpoint at SS and 33 at FF.

.. list-table:: Worst slack between the clocks, functional mode (run 33)
   :header-rows: 1

   * - Corner
     - ``ctrl_clk`` to ``core_clk``, setup / hold
     - ``core_clk`` to ``ctrl_clk``, setup / hold
     - Allowed skew at the pins, ``ctrl_clk`` late / early
   * - SS
     - 442.3 / -0.2 ps
     - 149.6 / 66.4 ps
     - 66.4 / none
   * - TT
     - 584.9 / -2.3 ps
     - 351.9 / 34.6 ps
     - 34.6 / none
   * - FF
     - 675.6 / -17.0 ps
     - 456.0 / 24.2 ps
     - 24.2 / none

In run 20 the same figures were 62.9, 35.6 and 25.8 ps late and none early.

Inside the unit the registers on either side of these paths must stay within 30 ps
of each other at SS and FF. The flat timing of run 33's own checks reads 112.1 ps
at SS and 108.3 ps at FF (71.4 and 53.9 ps in run 20), and the hold misses above
are on those registers. The ``ctrl_clk`` root delay is to be set again on the
routed top.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are synchronous and active low, each in its own
domain, and each may be asserted alone. Both are registered where they enter, and
every ready and valid output comes from a flop, so a port goes quiet at the second
rising edge of its clock that samples its reset low. Each reset input has half of its
clock's period outside the unit (469 ps and 938 ps).

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Ports meanwhile
     - After the reset ends
   * - ``core_rst_n``
     - ``quadN_ready``, ``wrM_valid``, ``fill_arvalid`` and ``fill_rready`` low.
       ``csr_awready``, ``csr_wready`` and ``csr_arready`` low from the third
       ``core_clk`` edge, so no AXI4-Lite access is taken. Work in flight is lost.
     - ``fill_rready`` rises at the second edge. The lookup caches are cleared by a
       walk of 256 cycles, and the west ports stay not ready until it ends (259
       cycles measured, at most 300).
   * - ``ctrl_rst_n``
     - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
       ``csr_rvalid`` low. The datapath, the registers and the counters carry on.
     - The first access is served normally.

The fabric's side of ``wr0``, ``wr1`` and ``fill`` must be reset by ``core_rst_n``
as well, following the AXI4 reset rules, so that no beat or read is left half done.
The AXI4-Lite master must be reset with ``ctrl_rst_n``.

Scan
----

The unit is full scan with 16 chains, none of which mixes the two clocks, so no lockup
latch is needed. Chains 0 to 7 run through the slices (chain ``2s + k`` is chain
``k`` of slice ``s``). In shift mode ``scan_en`` is held at 1, both clocks run at
10 ns with coincident edges, and every clock gate is open.

.. list-table:: Scan chains (slice run 32, top run 33)
   :header-rows: 1

   * - Ports
     - Where
     - Clock
     - Length (flops)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - slices 0 to 3, two chains each
     - ``core_clk``
     - 3,904 and 3,905
   * - ``scan_in[14:8]``, ``scan_out[14:8]``
     - top, core domain
     - ``core_clk``
     - 1,527 or 1,528
   * - ``scan_in[15]``, ``scan_out[15]``
     - top, control domain
     - ``ctrl_clk``
     - 97

A full load of the longest chain takes 3,905 shift cycles (39.05 us at 100 MHz).
ASAP7's scan flop has an inverted output only, so a chain of odd length returns the
pattern inverted. ``scan_en`` is a static mode select. It must change only while both
clocks are stopped, or be given its own timing by the GPU, because neither mode times
the change (the functional SDC holds it at 0 and the shift SDC at 1). The chain
lengths of runs 32 and 33 are those of each level's scan report from the flow, and
the top's are the same as in run 20. Among the own checks of the release run,
scripts/scan_shift.sh traced both of the slice's chains flop by flop and shifted
them through on run 32's routed netlist, and it traced all 16 chains of the top on
run 33's routed netlist with the lengths above and shifted every one of them
through (``scan_shift: rop_write PASS``).

Port budgets
------------

Every input is taken as driven by a BUFx2_ASAP7_75t_R and every output as loading
3 fF. Delays count from the mean clock arrival at the unit's registers, so the GPU's
side of each path has the budget below outside the unit, and the unit the rest of the
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, in / out
     - Shift mode, in / out
   * - West quad ports
     - ``core_clk``
     - 375 / 375 ps
     - 4,000 / 4,000 ps
   * - East write and fill ports
     - ``core_clk``
     - 470 / 470 ps
     - 4,000 / 4,000 ps
   * - North AXI4-Lite
     - ``ctrl_clk``
     - 845 / 845 ps
     - 4,000 / 4,000 ps
   * - Perf events (outputs)
     - ``core_clk``
     - 469 ps
     - 4,000 ps
   * - ``core_rst_n`` / ``ctrl_rst_n``
     - own clock
     - 469 / 938 ps
     - 4,000 ps
   * - ``scan_in``, ``scan_out``, chains 0 to 14 / chain 15
     - ``core_clk`` / ``ctrl_clk``
     - 469 / 938 ps
     - 4,000 ps

Run 33 misses some of these budgets. The table gives the worst slack of the
endpoints whose worst path starts or ends at a port (scripts/boundary_margins.sh).

.. list-table:: Worst port path slack, functional mode (run 33)
   :header-rows: 1

   * - Paths
     - SS
     - FF
   * - Inputs, setup
     - -189.9 ps, 461 endpoints (``quad1_data[58]``)
     - 146.9 ps
   * - Inputs, hold
     - -81.1 ps, 163 endpoints (``fill_rdata[38]``)
     - -57.2 ps, 157 endpoints (``fill_rdata[38]``)
   * - Outputs, setup
     - -35.7 ps, 3 endpoints (``perf_evict[0]``)
     - 132.1 ps
   * - Outputs, hold
     - 96.7 ps
     - 31.6 ps

At TT the inputs meet setup (49.0 ps) and miss hold by 63.7 ps (154 endpoints), and
the outputs meet both. In run 20 the worst input setup was -63.0 ps at SS and the
worst input hold -63.9 ps at FF.

Memories
--------

The unit has 34 SRAM macros of the kit, all of released shapes. Each slice has eight
and the top two.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Each slice
     - Top
   * - Translation cache, one a way
     - fakeram7_256x34
     - 8.93 x 42.0
     - 2
     -
   * - Residency bits
     - fakeram_256x64
     - 16.72 x 42.0
     - 1
     -
   * - Residency tags
     - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     -
   * - Combine data, two banks of two halves
     - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     -
   * - L2 translation, side by side
     - fakeram_256x64
     - 16.72 x 42.0
     -
     - 2

Inside a slice they are placed as follows (run 32, slice coordinates). The lookup
macros stand in a row in the north-west of the slice, and the combine macros form a
2x2 group east of the centre, with bank 1 mirrored about the vertical axis.

.. include:: integration_rop_slice.inc
   :start-after: .. macros

No netlist of either level instantiates the withdrawn fakeram_256x128.
scripts/check_withdrawn.tcl passed on the synthesized netlists of both levels in the
flow of runs 32 and 33, and on the synthesized and routed netlists of both levels
among the own checks of run 20, and again on the four netlists of runs 32 and 33
among the own checks of the release run.

Power at the sustained workload
-------------------------------

Sign-off computes power on the routed netlists with extracted parasitics, at TT,
from the testbench run ``test=workload`` (four quads in and one block out a clock,
5,213 ns). The SRAMs' power comes from their typical-only views, so every figure here
is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - In macros
     - Clock tree
     - Leakage
     - Run
   * - ``rop_slice``
     - 57.0 mW
     - 44.3 mW
     - 5.5 mW
     - 1.1 mW
     - 32
   * - ``rop_write``, the slices included
     - 268.4 mW
     - 239.0 mW
     - 12.3 mW
     - 0.4 mW
     - 33

At the top the slices count at their own sign-off's figure, so run 33's total rests
on run 32's 57.0 mW a slice. On run 33's figure the sixteen units of the GPU come to
about 4.3 W. Run 20 read 264.9 mW, with the slices at run 19's 56.5 mW.

Open items
----------

Neither level is signed off in the release run. The slice's sign-off (run 32) ends in
``SIGNOFF FAIL`` with 22 checks passed. Its routing, lvs and record checks failed
only because their pending rows had nothing left to cover, and those rows have been
removed. Slack, clocks and electrical stay open. The top's sign-off (run 33) ends in
``SIGNOFF FAIL`` with 20 checks passed. Routing, lvs, slack, clocks, electrical and
levels are open, and drc fails on 117 markers of the router's unresolved violations.
Its ir, macros and record checks failed only because their pending rows had nothing
left to cover, and those rows have been removed. The items below stand in the
project's pending list, and each moves some number above. The bank
select into the combine SRAMs, which missed by 39.2 ps in run 19, meets with 38.3 ps
at SS in run 32 (an estimate, see the record "Memory release and rebank").

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Setup at SS, slice
     - -111.2 ps (539 endpoints, TNS -24.3 ns), an estimate, on the path from a
       translation way's SRAM to the stage-4 clock gate's enable. TT and FF are met.
     - 32
   * - Setup at SS, top
     - -292.7 ps (994 endpoints, TNS -44.8 ns, an estimate), from
       ``u_egress1.g_slice[0].ready`` to the slice pin ``u_slice1/blk_ready``.
       TT misses by 83.0 ps (4 endpoints) and FF by 23.3 ps (1), both on the L2
       SRAM's read data into ``u_l2.g_slice[0].answer_data_q[8]``.
     - 33
   * - Setup at SS, flat
     - -437.1 ps at SS, -80.4 ps at FF (own check flat_timing_func)
     - 33
   * - Hold, slice
     - -26.3 ps at SS (3 endpoints), -23.5 ps at TT (7), -24.3 ps at FF (18), the
       worst at each corner from the input ``in_offset[11]``
     - 32
   * - Hold, top
     - -156.5 ps at FF (3,343 endpoints), -170.4 ps at TT (2,024), -187.7 ps at SS
       (1,415), the worst at each corner a scan link between two of the top's
       flops into ``u_west.range_drop_count[1]``
     - 33
   * - Hold, flat
     - -187.7 ps at SS, -156.5 ps at FF, the same in shift mode
     - 33
   * - Skew between the ``core_clk`` and ``ctrl_clk`` registers
     - 112.1 ps at SS, 108.3 ps at FF, limit 30 ps
     - 33
   * - Port register skew, top
     - 130.3 ps at SS (1,063 of 2,395 port registers over), 106.3 ps at TT,
       89.9 ps at FF, limit 46.9 ps
     - 33
   * - Slew and clocks, slice
     - 269 pins over 320 ps at SS (worst 565.1 ps), clock slew 185.7 ps at TT on
       132 pins (limit 60 ps), port register skew 66.0 ps at SS (limit 46.9 ps)
     - 32
   * - Slew and clock slew, top
     - 618 pins over 320 ps at SS (worst 1.189 ns, into
       ``u_l2.g_slice[0].answer_data_q[8]``), clock slew 135.0 ps at TT on 13 pins
       (limit 60 ps)
     - 33
   * - Routing and LVS, top
     - 851 violations after the detailed route's 11 passes (215 shorts), 797 in the
       routing check of sign-off (205 metal shorts and 9 cut shorts), 104 shorts
       in LVS. The slice has none in run 32.
     - 33
   * - DRC, top
     - 117 markers in 9 rules (M4 spacing and bends, M5 and M6 spacing, V3 to V5
       spacing) on 194 of the die's 968 windows, at the router's unresolved
       violations in the west strip and at x = 272.6 um, y = 104.8 um. The
       markers of the 19 rules that stock blocks break too are not judged.
     - 33
   * - Slice abstract at the top
     - none left. In run 20 the top was routed with the slice's tree-stage LEF,
       whose obstructions differed from the routed slice's in 11 places. In the
       release run the two files are the same byte for byte (run 32), and the
       macros check of the top's sign-off finds nothing to fail (run 33).
     - 33
   * - Port paths of the top
     - input setup -189.9 ps at SS, input hold -81.1 ps at SS and -57.2 ps at FF
     - 33
