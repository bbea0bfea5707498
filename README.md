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

![rop_write after placement](runs/pictures/rop_write_place.png)

`rop_write` after placement (427.68 x 213.84 um): the four slices in a 2x2 array with
10.8 um channels, the west strip with the input registers, surface check and
crossbar, and the east strip with the egress, the fill unit and the two L2 macros.
[The slice](runs/pictures/rop_slice_place.png) has its four lookup macros in the
north-west corner and its four combine macros as a 2x2 group east of the centre.

## Targets and results

The RTL is complete at full size and both levels have been through a first pass of
the physical flow, which is not finished: the slice has a clock tree and a global
route, the top a clock tree, and neither is routed to GDS yet. Nothing is signed
off. Each figure names the run that made it; runs are recorded in
[runs/](runs/runs.csv).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | testbench `test=workload` | 6ecbe5e |
| Blocks out per 1000 cycles | 1000 | 1000 | testbench `test=workload` | 6ecbe5e |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | testbench `test=latency` | 6ecbe5e |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | testbench `test=latency` | 6ecbe5e |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | testbench `test=drain` | 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | 98.6% / 97.8% | signoff coverage in CI | 6ecbe5e |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff mutants in CI | 6ecbe5e |
| Cells per slice | about 25,000 | 34,397 synthesized (48 entries) | ORFS synthesis, run 13 | 6ecbe5e |
| Cells in the top's own logic | about 15,000 | 43,499 synthesized | ORFS synthesis | b9a2de6 |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice +0.3 ps after the tree and -410 ps at global route; top -88 ps after the tree | runs 13 and 14 | 06c3487, 7f984c9 |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | 8.9 / 2.5 ps after the tree, placement parasitics | run 14 | 7f984c9 |
| SLVT share | at most 35% | slice 6.0%, top 1.6% | floorplan check and `scripts/check_vt_share.tcl` | 6ecbe5e |
| Scan chains | full scan, chains by clock | slice 2 x 3,904 flops; top 7 core chains of 1,524 to 1,525 and one `ctrl_clk` chain of 97, shifted through in simulation | `scripts/scan_shift.sh` at both levels | 6ecbe5e |
| Withdrawn fakeram_256x128 in any netlist | none | none | `scripts/check_withdrawn.tcl` on both synthesized netlists | 6ecbe5e |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus) | 6ecbe5e |

Slack at sign-off, hold, IR drop, DRC, LVS, flat timing across the levels and the
die outline are not measured yet. Cell counts are over the specification's
estimates at both levels, by 38% in a slice and almost three times in the top's own
logic: the flip-flops of the pipeline, queues and skids account for most of it, and
the mapping settings move the count by 4% at most (runs/slice_synth_mapping.rst).
The whole unit comes to about 180,000 cells against about 115,000.

The one surviving mutant (rtl/rop_evict_bank.sv line 167) loads row 1 of a block
buffer with row 0's data when row 0 lands. Row 1 is always written again before it
is used, and no test has shown a difference at the ports. Its proof did not finish
within the sign-off command's limit, so it counts as a survivor.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables of
both reviews of the plan (doc/design_review.rst), the protocol model checks
(doc/model_check.rst), the RTL at full size with 48 combine entries, the testbench
with its reference model, the constraints for both modes at both levels, scan
insertion and stitching at both levels, and the flow scripts from synthesis to GDS
and the slice's views, with `make signoff` and the project's own sign-off scripts.

Open, from the first pass of the physical flow (runs/slice_route_first.rst,
runs/top_route_first.rst):

- The slice has not yet been routed in detail. Its global route ends without
  overflow at a 22% layer reserve (run 13), and detailed routing went from
  21,633 violations after its first pass to 4,673 after its second, most of them on
  M2, but had not ended when the run was stopped.
- At global route the slice's lookup stage misses setup by 410 ps: the translation
  SRAM is clocked 235 ps after the stage-4 clock gate that its tag compare enables
  (runs/slice_route_second.rst).
- Hold buffers on scan-in pins (about 4,500 in the slice) and clock-gate enables
  have fixes tried on a copy of the slice's tree (runs/slice_tree_analysis.rst) that
  are not yet in the flow.
- The top's global route now ends without overflow (run 14, M6 straps at 10.8 um
  and no reserve on M6 and M7), but the top has not been routed in detail, and the
  IR cost of the wider strap pitch is only estimated.
- Clock-gate enables limit setup at both levels, because the gates are clocked 150
  to 230 ps ahead of their flops.
- Hold repair at the top ran out of buffers at a 10 ps margin on a 620 ps tree.
- `make signoff` has not yet run end to end, so no level has a sign-off verdict,
  and the RTL is not yet frozen. The die outline follows from the routed slice at
  the freeze.

Misses that a sign-off run has shown are listed in `signoff/pending`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on `rop_write` and
`--only lock,design,bench` on `rop_slice`, takes the slice through placement with the
project's own placement and floorplan checks, writes the placed slice's views, runs
`signoff run --early` on the placed slice and on the top's synthesized netlist, and
runs the four-state reset simulation. A clean-clone trial at commit 6ecbe5e passed in
57 minutes on 15 cores shared with a slice run, most of it in the testbench's
compilation and the mutants. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the slice and then the top, and the own checks; hours |
| `make own-checks` | scan shift simulation at both levels, four-state reset, flat timing with the skew between the clocks, SLVT share, floorplan and channels, withdrawn shape, on the sign-off runs in build/signoff |
| `make bench` | lock, design and testbench at both levels |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make slice-place`, `make slice-final` | the slice through detailed placement, or to GDS |
| `make slice-abstract`, `make slice-views` | the slice's views for the top from the placed or the routed slice (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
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
