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

This is a trial netlist placed at full size. Nothing is routed yet, so nothing is
signed off. Each figure names the run that made it; runs are recorded in
[runs/](runs/runs.csv).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | testbench `test=workload` | c02d083 |
| Blocks out per 1000 cycles | 1000 | 1000 | testbench `test=workload` | c02d083 |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | testbench `test=latency` | c02d083 |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | testbench `test=latency` | c02d083 |
| Full drain of all slices, cycles | at most 300 | 190 | testbench `test=drain` | c02d083 |
| Cells per slice | about 25,000 | 34,126 synthesized (48 entries) | ORFS synthesis, runs/runs.csv run 4 | d8b19df |
| Cells in the top's own logic | about 15,000 | 43,219 synthesized | ORFS synthesis, run 8 | 1567f29 |
| Worst setup slack after placement, SS, OCV, uncertainty, scan, clock gates | at least -47 ps | slice +12.6 ps, top -31.3 ps | runs 4 and 8 | d8b19df, 1567f29 |
| SLVT share | at most 35% | slice 6.0%, top 1.2% | floorplan check, runs 4 and 8 | d8b19df, 1567f29 |
| Withdrawn fakeram_256x128 in any netlist | none | none | `scripts/check_withdrawn.tcl` on both synthesized netlists | c02d083 |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus) | c02d083 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff mutants in CI | c02d083 |

The top's slack is read in functional mode with `scan_en` held low, as sign-off
times that mode (runs/top_place_rtl2.rst). Cell counts are over the specification's
estimates at both levels, by 37% in a slice and almost three times in the top's own
logic: the flip-flops of the pipeline, queues and skids account for most of it, and
the mapping settings move the count by 4% at most (runs/slice_synth_mapping.rst).
The whole unit comes to about 180,000 cells against about 115,000.

The one surviving mutant (rtl/rop_evict_bank.sv line 167) loads row 1 of a block
buffer with row 0's data when row 0 lands. Row 1 is always written again before it
is used, and no test has shown a difference at the ports. Its proof did not finish
within the sign-off command's limit, so it counts as a survivor.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the protocol model checks (doc/model_check.rst), the RTL at
full size with 48 combine entries, the testbench with its reference model, the
constraints for both modes at both levels, and placement of both levels.

Open: the cell counts against the estimates, and everything from the clock tree onwards (routing, GDS, abstracts for all
corners, IR drop, DRC, LVS, flat timing, scan stitching and its shift simulation).
Misses are listed in `signoff/pending`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on `rop_write` and
`--only lock,design,bench` on `rop_slice`, takes the slice through placement with the
project's own placement and floorplan checks, runs `signoff run --early` on the
placed slice and on the top's synthesized netlist, and runs the four-state reset
simulation. It took 33 minutes on 15 cores at commit c02d083. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and testbench at both levels |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make slice-place`, `make slice-abstract` | the slice through detailed placement, and its views |
| `make top-place` | the top through placement, with four slices from their views |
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
