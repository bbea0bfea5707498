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

![rop_write routed, cell outlines](runs/pictures/rop_write_outline.png)

`rop_write` routed (run 20, 433.728 x 213.84 um, cell outlines drawn by
scripts/layout_picture.sh): the four slices in a 2x2 array with 10.8 um channels,
the west strip with the input registers, surface check and crossbar, and the east
strip with the egress, the fill unit and the two L2 macros beside the horizontal
channel. [The routing view](runs/pictures/rop_write_route.png) of the same run shows
M6 and M7 over the slices, and [the routed slice](runs/pictures/rop_slice_route.png)
(run 19) has its four lookup macros in the north-west corner and its four combine
macros as a 2x2 group east of the centre.

**The unit is not signed off.** No run has ended in `SIGNOFF PASS` at either level,
and release 1.0 has not been made. The last complete `make signoff` (runs 19 and 20,
commit f8014fe) ends in `SIGNOFF FAIL` at both levels; the closure work since then
(runs 21 to 27, runs/closure_first.rst) has fixes judged at global route or on the
routed databases of that pass, but no layout routed and signed with all of them yet.

## Targets and results

Each figure names the run that made it and the commit it ran at; runs are recorded
in [runs/](runs/runs.csv). Figures of the SRAMs rest on their typical-only views,
and the top's on the slice's abstract, so they are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | signoff bench, run 20 | f8014fe |
| Blocks out per 1000 cycles | 1000 | 1000 | signoff bench, run 20 | f8014fe |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | signoff bench, run 20 | f8014fe |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | signoff bench, run 20 | f8014fe |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | signoff bench, run 20; testbench `test=drain` | f8014fe, 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | 98.6% / 97.8% (top's run); 98.2% / 97.0% (slice's run) | signoff coverage, runs 20 and 19 | f8014fe |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 (top's draw); 30 of 30 / 19 of 20 (slice's draw) | signoff mutants, runs 19 and 20 and runs/mutant_survivors.rst | f9a563b |
| Cells per slice | about 25,000 | 34,400 synthesized (48 entries); planned size corrected to 34,400, a deviation from the estimate | ORFS synthesis, runs 21 to 23 | 71100fe |
| Cells in the top's own logic | about 15,000 | 43,555 synthesized; planned size corrected to 43,600, a deviation from the estimate; 167,633 at both levels | ORFS synthesis and sign-off, run 20 | f8014fe |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice -522.9 ps (854 endpoints); top -347.9 ps (583 endpoints); flat -518.1 ps; run 19's slice after the post-route ECO -253.9 ps | runs 19 and 20, flat timing; run 26 (sign-off's slack check) | f8014fe; 0c37b5c |
| Worst hold slack | 0 at sign-off | slice -68.3 ps (FF); top -123.7 ps (FF, 3,048 endpoints); flat -123.7 ps; run 19's slice after the post-route ECO -3.0 ps (FF) | runs 19 and 20, flat timing; run 26 (sign-off's slack check) | f8014fe; 0c37b5c |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | 71.4 / 53.9 ps routed (26.1 / 9.6 ps after the tree); the post-route ECO's root delay takes the crossing from 64.6 / 41.5 to 38.2 / 19.1 ps before the level is routed again (estimate) | flat timing, run 20; ECO, run 27 | f8014fe; 0c37b5c |
| IR drop, static | 1% slice, 2% top | slice 0.89%; top 8.64% with the grid of run 20, 1.65% VDD and 1.51% VSS with the new grid on run 20's routed top | signoff ir, runs 19 and 20; runs/top_pdn.rst | f8014fe; cc115d8 |
| Power, TT | | slice 56.5 mW; top 264.9 mW with the slices | signoff power, runs 19 and 20 | f8014fe |
| Slice utilisation, routed (cells with taps and macros over the core) | 53% | 51.6% | floorplan check, run 19 | f8014fe |
| Die area | | 433.728 x 213.84 um, 92,748 um2 | floorplan check, run 20 | f8014fe |
| Channels | at most 12 um | 10.80 and 10.78 um | floorplan check, run 20 | f8014fe |
| Descriptor flops in their strips (design review, R10) | 912 range flops west, 768 base flops east | routed top of run 20: 51 of 912 and 0 of 768; with fences in run 25: 912 and 768, but 49,757 gcells over at global route, so the fences are out | floorplan check, runs 20 and 25 | f8014fe; 8125ee6 |
| SLVT share | at most 35% | slice 6.8%, top 1.6%, routed | `scripts/check_vt_share.tcl`, runs 19 and 20 | f8014fe |
| Scan chains | full scan, chains by clock | slice 2 chains of 3,904 and 3,905; top 7 `core_clk` chains of 1,527 to 1,528 and one `ctrl_clk` chain of 97; shifted through in simulation on the routed netlists of both levels; traced in them flop by flop against stitch reports that list the order, written again from those runs' databases (runs/own_checks.rst) | `scripts/scan_shift.sh`, runs 19 and 20 | f8014fe; check db9c2f5 |
| Withdrawn fakeram_256x128 in any netlist | none | none in the 4 synthesized and routed netlists | `scripts/check_withdrawn.tcl`, run 20 | f8014fe |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus), run 20 | f8014fe |

## Status

The RTL is frozen at commit 37e302e. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Since the freeze
there has been one, 71100fe, which makes three slice checks wait until reset has
acted once (simulation only; it names the gate-level simulation report line of run
20). The slice synthesizes to 34,400 cells with it.

The planned size is corrected to 34,400 cells a slice and 43,600 in the top's own
logic at 48 combine entries (the lowest setting), about 181,000 in all. This is a
deviation from the estimate of the requirements (about 25,000, 15,000 and 115,000),
and doc/plan.rst (Sizes and margins) gives the reasons.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables
(doc/design_review.rst), the protocol model checks (doc/model_check.rst), the RTL at
full size, the testbench with its reference model (every mutant of both draws now
caught, or proved equivalent given two stated rules of the combine buffer,
runs/mutant_survivors.rst), the constraints for both
modes at both levels, scan at both levels, the flow from synthesis to GDS with a
post-route ECO stage, the hand-off views target (`make handoff`), the integration
notes (doc/integration.rst) and the rebank record (doc/rebank.rst), both with
figures of runs 19 and 20, and CI in 12 minutes (runs/ci_time.rst).

Done in the closure round and shown at global route, at placement or on the routed
databases of runs 19 and 20, but not yet in a routed and signed layout:

- The top's power grid: 1.65% on VDD and 1.51% on VSS by sign-off's ir check on run
  20's routed top with the new grid (runs/top_pdn.rst).
- The slice's abstract, now the same before and after the slice is routed (M1 to M5
  obstructed over the whole slice with the pins cut out), so the top is placed and
  routed on what sign-off reads.
- Repair with global-route parasitics at both levels, and the post-route ECO. On
  run 19's routed slice (run 26) it took setup at SS from -522.9 to -253.9 ps, hold
  from -68.3 to -3.0 ps and slew pins at SS from 136 to 56 by sign-off's own checks,
  routed again. But sign-off's routing check finds 23,826 findings on it (mostly
  Min_Area on M2 and corner spacing) where the router counted 51 and run 19 had 8,
  for a cause not yet found, so that database is not fit for sign-off.
  On run 20's top (run 27) its `ctrl_clk` root delay took the skew at the crossing
  from 64.6 / 41.5 to 38.2 / 19.1 ps and hold repair with the routed slice's views met
  3,508 endpoints, before routing again; that route was not run.
- The scan shift check now traces every chain flop by flop against the stitch
  report, and the floorplan check holds the descriptor tables to their strips.

Open (signoff/pending lists each miss with its figure):

- Setup at SS in the slice's lookup stage. The lookup's clock net
  `clknet_3_2__leaf_core_clk_regs`, which also clocks the lookup SRAMs, is routed
  on M4 and M5 through the congested macro row and comes out up to 304 ps later
  than the tree built it (run 23). Repair with global-route parasitics cannot
  recover the stage-4 clock gate's enable (-384 to -489 ps); the cure is room for
  that net in the lookup region, and failing that the RTL change of registering the
  tag compare, which would need its report line.
- The descriptor tables in their strips (design review, R10). Fences put every
  flop there (run 25), but the global route then overflowed in the strips (49,757
  gcells against 229), so the fences are out of the flow and the strips need room.
- Hold at the top, and the insertion delay: the top's register groups sit at about
  850 ps at SS against a budget of 450 ps (doc/plan.rst, Clock structure).
- Clock slew, port skew, slew and routing violations at both levels, and LVS; the
  skew between the clocks after routing.
- The global router drops the clock tree's non-default rules under congestion, one
  root a round, so the flow takes them off; clock nets route without double spacing.
- Record rows in runs/signoff.csv, written with `--record` once the figures settle.
- Release 1.0, which needs one clean-checkout `make signoff` that passes.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on `rop_write` and
`--only lock,design,bench` on `rop_slice`, takes the slice through global placement
with the project's own placement and floorplan checks, runs `signoff run --early` on
the globally placed slice and on the top's synthesized netlist, and runs the
four-state reset simulation. The four groups run side by side, and the top is
synthesized beside the slice's global placement. Clean-clone trials took 48 minutes
at f8014fe and 44 at c9eec38. Once each test had a process of its own, which cut the
testbench's compile from about 11 minutes to under 2, trials on 96f0861 and 5d0b318
took 13 and 12 minutes while confined to 6 of the 15 cores (runs/ci_time.rst), and a
trial at 2a58dc5 took 12 minutes (727 s) beside two detailed routes of 13 threads.
Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the slice and then the top, and the own checks; the slice's routing and sign-off run beside the top's flow, which starts from the slice's views after its clock tree (8 and 10 threads); 5 h 6 min at f8014fe |
| `make own-checks` | scan shift simulation at both levels, four-state reset, flat timing with the skew between the clocks, SLVT share, floorplan and channels, withdrawn shape, on the sign-off runs in build/signoff |
| `make bench` | lock, design and testbench at both levels |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make slice-place`, `make slice-final` | the slice through detailed placement, or to GDS |
| `make slice-abstract`, `make slice-tree-views`, `make slice-views` | the slice's views (LEF, Liberty at SS, TT and FF) from the placed slice or the slice after its tree, for the top's flow, or from the routed slice with its netlist and SPEF, for sign-off |
| `make top-place`, `make top-final` | the top through placement, or to its final database, with four slices from their views |
| `make xreset` | the four-state reset simulation in Icarus |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode) in build/handoff, with build/handoff/MANIFEST.csv; it takes them from the sign-off runs in build/signoff and fails if any input is missing or differs from what sign-off read |
| `make rebank-paths` | the combine SRAMs' read route and bank select paths in the routed slice at SS (doc/rebank.rst) |
| `make integration-tables` | the pin and macro tables of doc/integration.rst, from the final databases |
| `make mutant-proofs` | the formal proofs for the surviving mutants (SymbiYosys), outside CI |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog,
KLayout, rumur for `make model` and SymbiYosys with Yices for `make mutant-proofs`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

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
| doc/ | specification, interface, review table, model-check record, integration notes, memory release and rebank record |
| runs/ | run table and records |
| tests/ | four-state reset check, mutant proofs and the test inputs of the project's checks |
