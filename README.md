# Edenite-ROP write unit

Edenite-ROP is the sparse render-target write unit of a desktop GPU's render
backend. It takes four 2x2 quads a clock from the color and depth pipes, checks each
against its surface, translates its 64 KB tile through the tile table and the
residency bitmap (dropping and counting writes to tiles that are not mapped), merges
the quads into 64-byte blocks and sends one block a clock east on two 256-bit write
ports. It is built in the ASAP7 kit at 1.066 GHz as two levels: `rop_slice`, a
hardened partition with 8 SRAM macros placed four times, and `rop_write`, the top,
with the crossbar, the second-level translation cache (2 SRAM macros), the AXI4 fill
port, the egress and the registers.

![rop_write after global routing](runs/pictures/rop_write_grt.png)

`rop_write` after global routing (run 16, 427.68 x 213.84 um): the four slices in a
2x2 array with 10.8 um channels, the west strip with the input registers, surface
check and crossbar, and the east strip with the egress, the fill unit and the two L2
macros. [The routed slice](runs/pictures/rop_slice_route.png) (run 15) has its four
lookup macros in the north-west corner and its four combine macros as a 2x2 group
east of the centre.

## Targets and results

The RTL is complete at full size and frozen (see Status). Both levels have been
through a first full pass of the physical flow. The slice was routed to GDS and
judged by `signoff run` (run 15), which fails it on setup, hold, slew and clock
figures. The top was placed, given its clock tree and routed globally, and its
detailed route was stopped in its second pass (run 16), so it has no GDS or
sign-off verdict yet. Nothing is signed off. Each figure names the run that made it; runs are
recorded in [runs/](runs/runs.csv).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | testbench `test=workload` | 6ecbe5e |
| Blocks out per 1000 cycles | 1000 | 1000 | testbench `test=workload` | 6ecbe5e |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | testbench `test=latency` | 6ecbe5e |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | testbench `test=latency` | 6ecbe5e |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | testbench `test=drain` | 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | 98.6% / 97.8% | signoff coverage in CI | 6df26c4 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff mutants in CI | 6df26c4 |
| Cells per slice | about 25,000 | 34,397 synthesized (48 entries) | ORFS synthesis, run 15 | 0e461bc |
| Cells in the top's own logic | about 15,000 | 43,555 synthesized | ORFS synthesis, run 16 | 0e461bc |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice -633.5 ps routed (1,146 endpoints); top -53.4 ps after the tree | runs 15 and 16 | 0e461bc |
| Worst hold slack | 0 at sign-off | slice -87.6 ps routed (FF); top -35.5 ps after the tree, repair stopped at its buffer limit | runs 15 and 16 | 0e461bc |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | 41.9 / 17.5 ps after the tree, placement parasitics | run 16 | 0e461bc |
| Slice utilisation, routed (cells with taps and macros over the core) | 53% | 53.9% | floorplan check, run 15 | 0e461bc |
| Die area | | 433.728 x 213.84 um, 92,748 um2, derived for the next layout (doc/plan.rst) | from run 15 | |
| SLVT share | at most 35% | slice 6.3% routed, top 1.6% | floorplan check and `scripts/check_vt_share.tcl` | 0e461bc, 6ecbe5e |
| Scan chains | full scan, chains by clock | slice 2 x 3,904 flops, shifted through in simulation on the routed netlist (run 15); top 7 core chains of 1,524 to 1,525 and one `ctrl_clk` chain of 97, shifted through on the placed netlist | `scripts/scan_shift.sh` | 0e461bc, 6ecbe5e |
| Withdrawn fakeram_256x128 in any netlist | none | none | `scripts/check_withdrawn.tcl` on both synthesized netlists | 6ecbe5e |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus) | 6ecbe5e |

The slice's sign-off (run 15, `make signoff` at commit 0e461bc) ends in `SIGNOFF
FAIL` with 21 checks passed, among them LVS, equivalence, IR drop (0.82% against
1%), power (55.4 mW), bench, coverage and mutants. It fails setup (-633.5 ps at SS),
hold (-87.6 ps at FF), slew (630 pins at SS), clock slew and port skew, routing and
DRC (four M5 spacing errors at south-edge pins beside the straps), the gate-level
simulation and the record row. The gate-level simulation failed on an RTL check
that judged before reset had acted. With the check mended (commit 37e302e) it
passes all 24 runs on the slice's synthesized and routed netlists, run again
alone. The causes and fixes are in runs/signoff_first.rst. The top's flow reached
detailed routing (41,775 violations after its first pass), and the top has no
sign-off verdict, flat timing or IR figure yet.

Cell counts are over the specification's estimates at both levels, by 38% in a
slice and almost three times in the top's own logic: the flip-flops of the
pipeline, queues and skids account for most of it, and the mapping settings move
the count by 4% at most (runs/slice_synth_mapping.rst). The whole unit comes to
about 181,000 cells against about 115,000.

The one surviving mutant (rtl/rop_evict_bank.sv line 167) loads row 1 of a block
buffer with row 0's data when row 0 lands. Row 1 is always written again before it
is used, and no test has shown a difference at the ports. Its proof did not finish
within the sign-off command's limit, so it counts as a survivor.

## Status

The RTL is frozen at commit 37e302e. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The first pass
called for one RTL change, in a simulation check of rtl/rop_drain.sv that the
gate-level simulation showed judging before reset had acted (its commit names the
report line). It changes no synthesized logic, and the slice's RTL is that of
b9a2de6, which runs 15 to 17 used. The other misses come from the clock trees
(gates and SRAMs clocked apart from their flops), from routing without repair, and
from hold at the top. The one risk left in the RTL is the slice's lookup stage, whose tag compare
drives the stage-4 clock gate in the cycle after the SRAM read
(runs/slice_route_second.rst). If the flow cannot close it, registering the compare
is the change, and it would need that report line.

The slice outline for 53% and the die that follows from it are derived in
doc/plan.rst (Sizes and margins) from the routed slice of run 15: slices of
182.304 x 99.36 um and a die of 433.728 x 213.84 um (92,748 um2). The layouts so far
use the earlier 179.28 x 99.36 um slice, and the next layout uses the new outline.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables of
both reviews of the plan (doc/design_review.rst), the protocol model checks
(doc/model_check.rst), the RTL at full size with 48 combine entries, the testbench
with its reference model, the constraints for both modes at both levels, scan
insertion and stitching at both levels, and the flow scripts from synthesis to GDS
and the slice's views, with `make signoff` and the project's own sign-off scripts.

Open, from the first full pass (runs/signoff_first.rst):

- The top has not been routed in detail or signed off. Its global route now ends
  after 10 extra iterations with 72 gcells over, most of them on M6 over the slices
  and on M4 (run 16), and `make signoff` has therefore not yet run end to end at the
  top, nor the own checks that need the top (scan shift and flat timing across the
  levels, the skew between the clocks, the top's floorplan check).
- The routed slice misses setup by 633.5 ps and slew on 630 pins, because no repair
  ran with routing parasitics. Repair at global route was skipped after it failed
  to converge in run 13 (runs/slice_route_second.rst), and that skipped
  `repair_design` too. The next run needs `repair_design` at global route, or an
  ECO stage on the routed slice.
- Hold misses of up to 87.6 ps and clock slews of up to 267 ps come from the routed
  leaf nets under the clock gates, which the tree builder estimated on M5.
- The slice's lookup stage still loses 132 ps to the clock tree (stage-4 gate at
  181 ps against its flops at 313 ps at SS).
- Four M5 spacing errors remain at south-edge pins that were placed beside an M5
  strap; pin placement must keep clear of the straps.
- At the top, hold repair stopped at the resizer's buffer limit (10,822 buffers,
  -35.5 ps) on a tree of about 860 ps at SS, and the skew between `core_clk` and
  `ctrl_clk` at the crossing registers is 41.9 ps at SS (limit 30), both after the
  tree (run 16).
- The combine gate retiming and the scan reorder of runs/slice_tree_fixes.rst are in
  the slice's tree stage (run 17: 1,696 hold buffers against 5,816), but have not yet
  been through routing or sign-off.
- The scan shift simulation reads each chain's number, clock and length from the
  stitch report, so it checks the chains in the netlist for continuity, length and
  inversion, but not that their order matches the report.
- The die outline for the next layout (doc/plan.rst) is derived but not yet in the
  flow settings, which still give the 179.28 x 99.36 um slice and the 427.68 x
  213.84 um die.

Misses that a sign-off run has shown are listed in `signoff/pending`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on `rop_write` and
`--only lock,design,bench` on `rop_slice`, takes the slice through placement with the
project's own placement and floorplan checks, writes the placed slice's views, runs
`signoff run --early` on the placed slice and on the top's synthesized netlist, and
runs the four-state reset simulation. A clean-clone trial at commit 6df26c4 passed in
42 minutes on 15 cores shared with a gate-level simulation, most of it in the
testbench's compilation and the mutants. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the slice and then the top, and the own checks; the slice's routing and sign-off run beside the top's flow, which starts from the slice's views after its clock tree (8 and 10 threads); hours |
| `make own-checks` | scan shift simulation at both levels, four-state reset, flat timing with the skew between the clocks, SLVT share, floorplan and channels, withdrawn shape, on the sign-off runs in build/signoff |
| `make bench` | lock, design and testbench at both levels |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make slice-place`, `make slice-final` | the slice through detailed placement, or to GDS |
| `make slice-abstract`, `make slice-tree-views`, `make slice-views` | the slice's views (LEF, Liberty at SS, TT and FF) from the placed slice or the slice after its tree, for the top's flow, or from the routed slice with its netlist and SPEF, for sign-off |
| `make top-place`, `make top-final` | the top through placement, or to its final database, with four slices from their views |
| `make xreset` | the four-state reset simulation in Icarus |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog,
KLayout and, for `make model`, rumur. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | reference model, testbench, SRAM simulation models |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS configuration and hooks for each level |
| scripts/ | macro list, netlist and floorplan checks, layout pictures |
| signoff/ | sign-off configuration and locked limits |
| model/ | Murphi models of the protocol and the slice pipeline |
| doc/ | specification, interface, review table, model-check record |
| runs/ | run table and records |
| tests/ | four-state reset check and the test inputs of the project's checks |
