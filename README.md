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

![rop_write routed](runs/pictures/rop_write_route.png)

`rop_write` routed (run 20, 433.728 x 213.84 um, the routing view of the flow's final
report): the four slices in a 2x2 array with 10.8 um channels, M6 and M7 over them,
the west strip with the input registers, surface check and crossbar, and the east
strip with the egress, the fill unit and the two L2 macros. [The routed
slice](runs/pictures/rop_slice_route.png) (run 19, cell outlines) has its four lookup
macros in the north-west corner and its four combine macros as a 2x2 group east of
the centre.

## Targets and results

The RTL is complete at full size and frozen (see Status). `make signoff` has run end
to end on a clean clone of commit f8014fe (runs 19 and 20, 5 h 6 min): both levels
from synthesis to GDS, `signoff run` on the slice and then the top in both modes at
SS, TT and FF, and the own checks. Both levels end in `SIGNOFF FAIL`, so nothing is
signed off; runs/full_pass.rst has what failed and why. Each figure names the run
that made it; runs are recorded in [runs/](runs/runs.csv).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | signoff bench, run 20 | f8014fe |
| Blocks out per 1000 cycles | 1000 | 1000 | signoff bench, run 20 | f8014fe |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | signoff bench, run 20 | f8014fe |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | signoff bench, run 20 | f8014fe |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | signoff bench, run 20; testbench `test=drain` | f8014fe, 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | 98.6% / 97.8% (top's run); 98.2% / 97.0% (slice's run) | signoff coverage, runs 20 and 19 | f8014fe |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 (top's draw); 30 of 30 / 19 of 20 (slice's draw) | signoff mutants, runs/mutant_survivors.rst | after c6a681a |
| Cells per slice | about 25,000 | 34,389 synthesized (48 entries) | ORFS synthesis, run 19 | f8014fe |
| Cells in the top's own logic | about 15,000 | 43,555 synthesized; 167,633 at both levels | ORFS synthesis and sign-off, run 20 | f8014fe |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice -522.9 ps (854 endpoints); top -347.9 ps (583 endpoints); flat -518.1 ps | runs 19 and 20, flat timing | f8014fe |
| Worst hold slack | 0 at sign-off | slice -68.3 ps (FF); top -123.7 ps (FF, 3,048 endpoints); flat -123.7 ps | runs 19 and 20, flat timing | f8014fe |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | 71.4 / 53.9 ps routed (26.1 / 9.6 ps after the tree) | flat timing, run 20 | f8014fe |
| IR drop, static | 1% slice, 2% top | slice 0.89%; top 8.64% | signoff ir, runs 19 and 20 | f8014fe |
| Power, TT | | slice 56.5 mW; top 264.9 mW with the slices | signoff power, runs 19 and 20 | f8014fe |
| Slice utilisation, routed (cells with taps and macros over the core) | 53% | 51.6% | floorplan check, run 19 | f8014fe |
| Die area | | 433.728 x 213.84 um, 92,748 um2 | floorplan check, run 20 | f8014fe |
| Channels | at most 12 um | 10.80 and 10.78 um | floorplan check, run 20 | f8014fe |
| Descriptor flops in their strips (design review, R10) | 912 range flops west, 768 base flops east | 51 of 912 and 0 of 768 | floorplan check, run 20 | f8014fe |
| SLVT share | at most 35% | slice 6.8%, top 1.6%, routed | `scripts/check_vt_share.tcl`, runs 19 and 20 | f8014fe |
| Scan chains | full scan, chains by clock | slice 2 chains of 3,904 and 3,905; top 7 `core_clk` chains of 1,527 to 1,528 and one `ctrl_clk` chain of 97; shifted through in simulation on the routed netlists of both levels; traced in them flop by flop against stitch reports that list the order, written again from those runs' databases (runs/own_checks.rst) | `scripts/scan_shift.sh`, runs 19 and 20 | f8014fe, check of this commit's successor |
| Withdrawn fakeram_256x128 in any netlist | none | none in the 4 synthesized and routed netlists | `scripts/check_withdrawn.tcl`, run 20 | f8014fe |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus), run 20 | f8014fe |

The slice (run 19) passes 21 checks, among them equivalence, the RTL comparison,
gate-level simulation (24 of 24), IR drop, power, DRC, bench, coverage and mutants.
It fails setup, hold, slew, clock slew and port skew, routing (8 violations) and LVS
(2 of those are shorts), all listed in `signoff/pending`, and one pending row
(drc) that had nothing left to list, since the four M5 spacing errors of run 15 are
gone. The top (run 20) passes 18 checks, among them equivalence, the RTL comparison,
DRC, power and the bench goals. It fails setup, hold, pulse width, slew, clock slew,
IR drop (8.64%), routing (25 violations) and LVS (8 shorts), the slice's LEF
against the tree-stage LEF that the top was routed with, the slice's verdict and
the record row; these are listed too. Three more top failures were the project's
own: the gate-level simulation (slice checks that judged before reset, mended in
71100fe), the structure check (ports that the interface leaves unused or fixed,
now listed with reasons) and the crossings check (the clocks' fixed phase, now
declared); runs/full_pass.rst records the partial runs that show them mended.
The floorplan check, which now holds the descriptor tables to their strips (finding
R10 of the design review), fails on the routed top: 861 of the 912 range flops and
all 768 base flops lie in the channels, because the top's placement has no region
for them. This is listed in `signoff/pending` too.

Cell counts are over the specification's estimates at both levels, by 38% in a
slice and almost three times in the top's own logic: the flip-flops of the
pipeline, queues and skids account for most of it, and the mapping settings move
the count by 4% at most (runs/slice_synth_mapping.rst). The whole unit comes to
167,633 cells at sign-off against about 115,000.

Two of the four mutants that survived runs 19 and 20 are now killed by testbench
sections, and the other two are proved equivalent (runs/mutant_survivors.rst). At the
slice's draw, the control mutant in rtl/rop_combine_age.sv line 87 (append_valid
stuck at 1) only writes a slot past the end of the age order. At the top's draw,
rtl/rop_evict_bank.sv line 167 loads row 1 of a block buffer with row 0's data when
row 0 lands, and no beat that reads row 1 is copied before row 1 lands.
`make mutant-proofs` proves both by induction, given two rules of the combine buffer
that are argued from its RTL: a removal from the age order takes an entry of the
order, and the close order never holds more than 50 blocks. Both draws pass their
bars.

## Status

The RTL is frozen at commit 37e302e. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Since the freeze
there has been one, 71100fe, which makes three slice checks wait until reset has
acted once, as 37e302e did for rop_drain; it names the gate-level simulation report
line of run 20. Both are simulation checks: no register of theirs is in a
synthesized netlist. With 71100fe the slice synthesizes to 34,400 cells against
34,397 before (the CI trial at c9eec38), so the next layout starts from a slightly
different netlist. The one risk left in the RTL is
the slice's lookup stage, whose tag compare drives the stage-4 clock gate in the
cycle after the SRAM read (runs/slice_route_second.rst). If the flow cannot close
it, registering the compare is the change, and it would need that report line.

The slice outline for 53% and the die that follows from it are derived in
doc/plan.rst (Sizes and margins) from the routed slice of run 15, and the flow
settings and floorplan check hold them from run 19 on: slices of 182.304 x 99.36 um
and a die of 433.728 x 213.84 um (92,748 um2). With fewer hold buffers the routed
slice of run 19 comes to 51.6%.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables of
both reviews of the plan (doc/design_review.rst), the protocol model checks
(doc/model_check.rst), the RTL at full size with 48 combine entries, the testbench
with its reference model, the constraints for both modes at both levels, scan
insertion and stitching at both levels, the flow scripts from synthesis to GDS at
both levels and the slice's views, and `make signoff` with the project's own
sign-off scripts, run end to end from a clean checkout.

Open, from the full pass (runs/full_pass.rst):

- Setup at SS: the slice's lookup stage (-522.9 ps), whose launch clock crosses a
  leaf net that the global router took on low metal while the tree was built for M5
  wires, and which no timing repair after the tree has touched; at the top the paths
  from the slices' outputs into the west strip (-347.9 ps).
- Hold: the top's tree repair stopped at the resizer's buffer limit (11,000 buffers),
  and the top misses hold by up to 123.7 ps at FF on 3,048 endpoints; the slice by
  68.3 ps.
- The skew between `core_clk` and `ctrl_clk` at the register file is 71.4 ps at SS
  once routed (26.1 ps after the tree): the `ctrl_clk` root delay must be set again
  on the routed top.
- IR drop at the top is 8.64% against 2% in run 20. The top's grid has been rebuilt
  for it (the plan, "Power grid"). With the new grid on run 20's routed top,
  sign-off's ir check reads 1.65% on VDD and 1.51% on VSS, but no layout has been
  routed with it yet.
- Slew: 136 pins in the slice after repair at global route, 1,146 at the top, which
  has none; clock slew up to 222.6 ps in the slice and 551.9 ps at one crossbar flop
  of the top, where the top's routing violations also gather.
- Routing: 8 violations in the slice (shorts at the residency tag macro's pins) and
  25 at the top, which are also the LVS shorts.
- The top is routed with the slice's tree-stage LEF, whose obstructions differ from
  the routed slice's.
- Record rows in runs/signoff.csv, written with `--record` once the figures settle.
- The scan shift simulation reads each chain's number, clock and length from the
  stitch report, so it checks the chains in the netlist for continuity, length and
  inversion, but not that their order matches the report.
- `set_routing_layers -clock M4-M5` ahead of the slice's global route left the clock
  nets where they were (runs/slice_grt_repair.rst), so the clock leaves need another
  way onto M4 and M5.

Misses that a sign-off run has shown are listed in `signoff/pending`.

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
took 13 and 12 minutes while confined to 6 of the 15 cores (runs/ci_time.rst).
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
