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

**The unit is not signed off.** Release 1.0 is commit d5cfa33, built by one
`make signoff` on a clean clone in a build folder that started empty (runs 32 and
33, runs/closure_second.rst). It ends in `SIGNOFF FAIL` at both levels, so release
1.0 goes out from that run's routed databases with every miss listed below and in
signoff/pending, and `signoff run --release` has not been run. The slice routes
clean and passes routing, LVS, DRC, IR drop and every functional check, and misses
setup at SS by 111.2 ps, hold by 26.3 ps, clock slew, port register skew and slew.
TOP_SUMMARY

## Targets and results

Each figure names the run that made it and the commit it ran at; runs are recorded
in [runs/](runs/runs.csv). Figures of the SRAMs rest on their typical-only views,
and the top's on the slice's abstract, so they are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | signoff bench, runs 32 and 33 | d5cfa33 |
| Blocks out per 1000 cycles | 1000 | 1000 | signoff bench, runs 32 and 33 | d5cfa33 |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | signoff bench, runs 32 and 33 | d5cfa33 |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | signoff bench, runs 32 and 33 | d5cfa33 |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | signoff bench, run 32; testbench `test=drain` | d5cfa33, 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | TOP_COVERAGE; 98.2% / 97.5% (slice's run) | signoff coverage, runs 33 and 32 | d5cfa33 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | TOP_MUTANTS; 30 of 30 / 19 of 20 (slice's draw, survivor 102 in runs/mutant_survivors.rst) | signoff mutants, runs 33 and 32 | d5cfa33 |
| Cells per slice | about 25,000 | 34,392 synthesized (48 entries); planned size corrected to 34,400, a deviation from the estimate | signoff size, run 32 | d5cfa33 |
| Cells in the top's own logic | about 15,000 | TOP_CELLS; planned size corrected to 43,600, a deviation from the estimate | signoff size, run 33 | d5cfa33 |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice -111.2 ps (539 endpoints, TNS -24.3 ns), met at TT and FF; TOP_SETUP | signoff slack, runs 32 and 33; flat timing | d5cfa33 |
| Worst hold slack | 0 at sign-off | slice -26.3 ps (SS), -24.3 ps (FF, 18 endpoints); TOP_HOLD | signoff slack, runs 32 and 33; flat timing | d5cfa33 |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | TOP_SKEW | flat timing, run 33 | d5cfa33 |
| Clock slew at TT, port register skew | 60 ps; 46.9 ps in the slice | slice 185.7 ps on 132 pins, port skew 66.0 ps at SS; TOP_CLOCKS | signoff clocks, runs 32 and 33 | d5cfa33 |
| Slew at SS | 320 ps | slice 269 pins over, worst 565.1 ps; TOP_SLEW | signoff electrical, runs 32 and 33 | d5cfa33 |
| Routing and LVS | clean | slice clean (0 router violations, sign-off's routing and LVS pass); TOP_ROUTING | signoff routing and lvs, runs 32 and 33 | d5cfa33 |
| IR drop, static | 1% slice, 2% top | slice 0.87% (VSS), 0.70% (VDD); TOP_IR | signoff ir, runs 32 and 33 | d5cfa33 |
| Power, TT | | slice 57.0 mW (44.3 mW in its SRAMs); TOP_POWER | signoff power, runs 32 and 33 | d5cfa33 |
| Slice utilisation, routed (cells with taps and macros over the core) | 53% | OWN_UTIL | floorplan check, run 32 | d5cfa33 |
| Die area | | TOP_DIE | floorplan check, run 33 | d5cfa33 |
| Channels | at most 12 um | OWN_CHANNELS | floorplan check, run 33 | d5cfa33 |
| Descriptor flops in their strips (design review, R10) | 912 range flops west, 768 base flops east | OWN_STRIPS; with fences in run 25: 912 and 768, but 49,757 gcells over at global route, so the fences are out | floorplan check, runs 33 and 25 | d5cfa33; 8125ee6 |
| SLVT share | at most 35% | OWN_SLVT | `scripts/check_vt_share.tcl`, runs 32 and 33 | d5cfa33 |
| Scan chains | full scan, chains by clock | OWN_SCAN | `scripts/scan_shift.sh`, runs 32 and 33 | d5cfa33 |
| Withdrawn fakeram_256x128 in any netlist | none | OWN_WITHDRAWN | `scripts/check_withdrawn.tcl`, run 33 | d5cfa33 |
| Control outputs unknown after reset | none | OWN_XRESET | `tests/xreset/run.sh` (Icarus), run 33 | d5cfa33 |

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
runs/mutant_survivors.rst), the constraints for both modes at both levels, scan at
both levels, the flow from synthesis to GDS, the hand-off views (`make handoff`,
written at the end of `make signoff`), the integration notes (doc/integration.rst)
and the rebank record (doc/rebank.rst), and CI in about 15 minutes
(runs/ci_time.rst). At the slice, routing, LVS, DRC and static IR drop are closed in
the release run.

Done in the closure rounds (runs/closure_first.rst, runs/closure_second.rst):

- The lookup SRAMs' clock buffers stand at the macros' open end, so the tree net no
  longer climbs the gaps of the macro row. At global route the latest SRAM clock
  came from +304.2 ps late to +148.9 ps (run 31), and the routed slice's setup at SS
  from -516.4 ps (run 29) to -111.2 ps (run 32).
- The post-route ECO's routing findings had their cause in extraction run in the
  ECO's own session, which rewrote the routed wires (71,427 patch rectangles became
  610 on run 19's slice). Extraction now runs in a session of its own. The ECO stage
  runs only with `ROP_ECO=1`, because its one complete result predates the fix and
  its whole reroute after `DRT-1231` doubles the detailed route's time (run 28).
- The top's power grid, rebuilt with M6 and M7 straps over the slices
  (runs/top_pdn.rst), and the slice's abstract, now the same before and after the
  slice is routed, are both in the release run. TOP_GRID_NOTE
- The scan shift check traces every chain flop by flop against the stitch report,
  and the floorplan check holds the descriptor tables to their strips.

Open (signoff/pending lists each miss with its figure and cause):

- Setup at SS in the slice's lookup stage: -111.2 ps from a way SRAM's read data to
  the stage-4 clock gate's enable (run 32). A clock-gate enable is due early by the
  gate's own place in the tree, and the SRAM is clocked at 405 ps through five delay
  buffers at the root. Registering the tag compare in the cycle after the SRAM read
  would need that report line as its reason, since the RTL is frozen.
- Hold at the slice's inputs (-26.3 ps), and at the top TOP_HOLD_OPEN. At the top,
  the register groups' arrivals after the tree spread from 946.5 to 1,081.9 ps at SS
  against a stepping target of 954.4 ps, the latest behind a long-wire buffer on the
  clock net of an egress clock gate, and the tree's hold repair stops at its buffer
  limit (runs/closure_second.rst). A tree built without the clock-net repair made
  it worse (run 34).
- Clock slew and port register skew in the slice, slew at both levels, and the
  top's items below.
TOP_OPEN
- The descriptor tables in their strips (design review, R10). Fences put every flop
  there (run 25), but the global route then overflowed in the strips (49,757 gcells
  against 229), so the fences are out of the flow and the strips need room.
- The global router drops the clock tree's non-default rules under congestion, one
  root a round, so the flow takes them off; clock nets route without double spacing.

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
