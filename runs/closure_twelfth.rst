Closure, twelfth round (run 71's top routed and signed)
========================================================

This round finishes run 71, ``make signoff`` of the mended RTL (commit 3f95462), at
the top: its detailed route, final report, GDS, sign-off, the own checks and the
hand-off views. It also repeats the slice's sign-off of run 71 with the right
testbench.

The slice's sign-off with 3f95462's testbench
---------------------------------------------

Run 71's clone was made at 2a4aba5 and brought to 3f95462's RTL, constraints and
flow by hand. Its testbench stayed at 2a4aba5's, so the slice's sign-off of the
eleventh round ran without the testbench sections that 97af951 added
(``fill_early`` and its fill model among them). The clone's testbench, test cases
and documents were brought to those of main, whose sign-off testbench is the same
as 3f95462's (only the slice bench, outside sign-off, has changed since), and the
slice's whole sign-off ran again on the same routed slice (7 threads, 32 minutes).

The verdict is the same, ``SIGNOFF OPEN``, 21 checks passed, with routing, DRC,
LVS, slack, clocks and electrical open. The bench passed its 15 items, and every
figure is the same as in the first sign-off: coverage 97.8% of lines and 97.2% of
branches, mutants 29 of 30 and 19 of 20 (survivors 8 and 104), and the 17 figures
that ``--record`` wrote to runs/signoff.csv did not change.

The top's detailed route
------------------------

The stop at the end of the eleventh round ended the top's detailed route in its
sixth pass. It ran again from the same global route (5_1_grt.odb) with
``make top-fill`` on 14 threads in place of the 7 that ``make signoff`` gives it
beside the slice, since the slice had finished. The violation counts after each of
the first five passes are the same as those of the 7-thread session, so the thread
count did not change the route; passes after the fifth were not compared.

.. list-table:: Run 71's top in detailed route (14 threads, 2 h 48 min)
   :header-rows: 1

   * - Pass
     - Violations
   * - 1 to 5
     - 47,389; 14,128; 13,379; 2,883; 1,301
   * - 6 to 10
     - 741; 507; 382; 373; 330
   * - 11 (last)
     - 144: 44 shorts, 66 end-of-line keep-outs, 17 metal spacing, 13 end of line,
       4 cut spacing

Of the 144, 124 lie in the west strip (x = 0 to 20 um, y = 40 to 60 um), where the
input registers and the crossbar's selection nets meet the west pins, and 17 in the
horizontal channel at x = 200 to 240 um, y = 100 to 120 um. Run 33 ended with 851
after the same number of passes. Wire length is 895,315 um with 800,901 vias. The
fill, the final report and the GDS took 11 minutes on 8 threads; the flow's final
report reads setup -230.6 ps and TNS -18.3 ns.

The routing view of the flow's final report is
runs/pictures/rop_write_run71_route.png (scaled to 1,100 pixels and 64 colours by
ImageMagick's ``convert``).

The net to slice 1's rsp_data[9]
--------------------------------

At global route setup repair ended on the L2's answer register for slice 1, bit 9.
The net (net21093) runs 263 um from a BUFx24 (``wire21094``) beside the L2 answer
registers at x = 391.3 um to slice 1's pin at x = 128.4 um. The buffer's name shows
that repair_design put it there for the wire's length, at the driver's end, and
nothing splits the net after it. Sign-off reads 756 ps of wire delay and a slew of
2.27 ns at the slice's pin (145 fF), -216.4 ps at SS. The slice's Liberty view sets
no transition limit on its input pins, so the electrical check does not list that
pin. Repeaters along the channel would mend it; that needs the top's post-route ECO
or a new global route, and neither ran.

The top's sign-off (run 71)
---------------------------

Sign-off ran every check on run 71's final top with the routed slice's views (14
threads, 49 minutes): ``SIGNOFF OPEN``, 22 checks passed (lock,
placement, size, grid, structure, design, crossings, macros, bench, equiv, coverage,
parasitics, corners, gate-level simulation, power, mutants, IR drop, rtl,
exceptions, constrained, sdc, goals), and routing, DRC, LVS, slack, clocks,
electrical and levels are open, each under its pending row. The levels check is open
because the slice's own verdict is.

.. list-table:: The top at sign-off, run 33 (release run, d5cfa33) against run 71
   (3f95462)
   :header-rows: 1

   * - Item
     - Run 33
     - Run 71
   * - Setup at SS
     - -292.7 ps, 994 endpoints, TNS -44.8 ns
     - -223.7 ps, 555 endpoints, TNS -18.6 ns (``quad2_data[125]`` to
       ``u_west.g_port[2].head_word[125]``)
   * - Setup at TT; FF
     - -83.0 ps; -23.3 ps
     - -94.5 ps; -28.6 ps, one endpoint each (``u_slice1/rsp_data[9]``)
   * - Hold
     - -187.7 ps at SS, -156.5 ps at FF (3,343 endpoints)
     - met at SS, -15.4 ps at TT, -28.7 ps at FF (113 endpoints, worst the scan
       input of ``u_fill.read_address[105]``)
   * - Slew pins over 320 ps at SS
     - 618 (worst 1,189 ps)
     - 816 (worst 658.6 ps at ``u_egress1.g_slice[0].egress_value[177]`` D)
   * - Clock slew at TT; port register skew
     - 135.0 ps on 13 pins; 130.3 ps at SS on 1,063 of 2,395 registers
     - 74.0 ps on 5 pins; met at SS, 49.7 ps at TT on 4 and 55.3 ps at FF on 7 of
       2,405 registers
   * - Routing findings (shorts); LVS shorts; DRC findings
     - 851 router violations; 104; 117 markers in 9 rules
     - 145 (40); 18; 37 in 5 rules
   * - IR drop, static, VDD / VSS
     - 1.66% / 1.80%
     - 1.65% / 1.41%
   * - Power at TT
     - 268.4 mW
     - 269.4 mW, each slice at its own 58 mW
   * - Coverage, lines / branches; mutants, all / control
     - (CI trials)
     - 98.4% / 97.8%; 29 of 30 / 18 of 20 (survivors 3, 99 and 103)
   * - Synthesized cells of the top's own logic
     - 43,555
     - 43,969

The worst setup path at SS enters at ``quad2_data[125]`` and passes five hold
buffers (``hold*``) and the input buffer before the west head register: global
route's hold repair put them on the input against the input delay, and they add
430 ps to the path. The next is the 263 um net to slice 1 above. The output
``scan_out[0]`` from slice 0 misses by 212.9 ps at SS on 9 outputs. Survivor 3 of the
mutant draw is the one that ``tests/mutants/run.sh evict`` proves equivalent
(runs/mutant_survivors.rst); 99 and 103 are killed by the slice bench.

The own checks and the hand-off views
-------------------------------------

.. list-table:: Own checks of run 71 (``make own-checks``)
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice; top
     - pass, 2 chains; pass, 16 chains traced through 10,788 flops and shifted
       through in simulation (758 s)
   * - Four-state reset
     - pass
   * - Flat timing, functional mode
     - open: setup -556.5 ps at SS (2,190 endpoints, TNS -56.3 ns) and -260.1 ps
       at FF, both on ``u_slice1/u_lookup.install_data[9]`` at the end of the
       263 um net; hold -8.5 ps at SS and -63.2 ps at FF (343 endpoints)
   * - Skew between the clocks at the crossing
     - open: 61.5 ps at SS and 42.2 ps at FF (limit 30; run 33: 112.1 and 108.3)
   * - Flat timing, shift mode
     - open: hold -8.5 ps at SS and -63.2 ps at FF
   * - SLVT share
     - pass: 11.1% in the slice, 3.2% in the top
   * - Floorplan, slice; top
     - pass; pass, channels 10.80 and 10.78 um
   * - Descriptor tables in their strips (R10)
     - open: 694 of 912 range-table flops outside the west strip (692 in the
       horizontal channel) and all 768 base-table flops outside the east strip
   * - Withdrawn SRAM shape
     - pass, 4 netlists

In flat timing the 263 um net costs 1,097 ps from the BUFx24 to the output of slice
1's first buffer, since that buffer sees the 2.27 ns slew that the slice's view
leaves unjudged; the top's own sign-off reads the pin 216.4 ps late.

The first run of the own checks failed the top's scan shift on chain 8 at its first
flop (``u_crossbar.g_slice[1].out_word[140]`` in the netlist against
``u_west.g_port[2].head_word[113]`` in the report). The cause was the record, not
the chains: the tree stage reorders the top's chains and rewrites
scan_stitch.rpt, and when probe 72's tree stage was taken into run 71
(runs/closure_eleventh.rst) its database and log were copied but its report was not,
so run 71 held the report of its placement. With probe 72's report of the same
step copied in, the own checks ran again and the top's scan shift passed; the other
checks gave the same results in both runs. The check did what it is for: it failed
on a report that did not match the netlist.

``make handoff`` wrote the 24 hand-off files of both levels from the two sign-off
runs (build/handoff/MANIFEST.csv), with the top's views written one corner a
session from the routed top.

Not run or not checked
----------------------

The top's detailed route ran on 14 threads, not the 7 of ``make signoff``; only the
first five passes were compared with a 7-thread session. The top's scan report was
copied from probe 72 by hand, as its database had been. The top's post-route ECO
(``ROP_ECO=1``) is not part of ``make signoff`` and did not run. The slice's layout
was not changed in this round, so its overflow at the residency lines SRAM and the
findings that come from it stand (runs/closure_eleventh.rst).
