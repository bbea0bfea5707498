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

![rop_slice of run 71 with its fill, cell outlines](runs/pictures/rop_slice_run71_final.png)

`rop_slice` of run 71 with its fill (182.3 x 99.4 um, cell outlines drawn by
scripts/layout_picture.sh from its final database): the four lookup SRAMs along the
north edge, the residency lines SRAM the widest of them, and the four combine SRAMs
as a 2x2 group east of the centre. [The top of run 71](runs/pictures/rop_write_run71_route.png)
(433.728 x 213.84 um, the routing view of the flow's final report) has the four
slices in a 2x2 array with 10.8 um channels, the west strip with the input
registers, surface check and crossbar, and the east strip with the egress, the fill
unit and the two L2 macros beside the horizontal channel.

**The unit is not signed off.** Run 71 is one `make signoff` of the RTL at commit
3f95462 in a build folder that started empty, carried on in the order of commit
67df538 with the post-route ECO of 748fde5, and with the top's detailed route run
again on 14 threads after a stop (runs/closure_tenth.rst to
runs/closure_twelfth.rst). Its clone kept an older testbench at first, and the
slice's sign-off was repeated with 3f95462's, with the same figures. Both levels are routed and signed `SIGNOFF OPEN`. The
slice passes 21 checks, and setup (-85.2 ps at SS), hold (-63.2 ps at FF), clock
slew, port register skew, slew, routing, LVS (29 shorts) and DRC are open, most of
the routing findings where the placement overflows the residency lines SRAM's
column. The top passes 22 checks, and setup (-223.7 ps at SS), hold (-28.7 ps at
FF), clock slew, port register skew, slew, routing, LVS (18 shorts), DRC and the
slice's verdict are open. `signoff run --release` was not run, because it needs
both levels to pass.

Run 75 (runs/closure_fourteenth.rst) rebuilt both levels at commit 1b6ec29 from an
empty build folder, against the spacing faults that a full-die check found in run
71's GDS beside the residency lines SRAM and in the top's west strip; the top's
last-violation stage, final report and GDS ran later, up to commit b7674fa. Its
slice, built without the post-route ECO (`SLICE_ECO=0`, now the default), routed
globally with no overflow and is signed `SIGNOFF OPEN` with routing, DRC and LVS
passing and no metal or via gap on its whole die; setup (-54.3 ps at SS), hold
(-64.5 ps at FF), clock slew, port register skew and slew are open. Its top is
signed `SIGNOFF OPEN` (after a first run that failed LVS only on its stale pending
row), with LVS passing and one router violation and one DRC place left: an M3 gap
of 3 nm to a VSS via stack at (13.427, 50.760) um in the west strip, and M5 line
ends 26 nm apart at slice 0's south edge (126.97, 112.44) um. The gap check finds
these two places on the top's whole die and no other; the M1 and M2 gaps of run
71 are gone. Setup (-227.1 ps at SS), hold (-35.2 ps at FF), clock slew, port
register skew, slew and the slice's verdict are open at the top.

## Targets and results

Each figure names the run that made it and the commit it ran at; runs are recorded
in [runs/](runs/runs.csv). runs/signoff.csv is written by `signoff run --record`
and holds the figures of both levels of run 75. Figures of the
SRAMs rest on their typical-only views, and the top's on the slice's abstract, so
they are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | signoff bench, run 71 (both levels) | 3f95462 |
| Blocks out per 1000 cycles | 1000 | 1000 | signoff bench, run 71 | 3f95462 |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | signoff bench, run 71 | 3f95462 |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | signoff bench, run 71 | 3f95462 |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | signoff bench, run 71; testbench `test=drain` | 3f95462; 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | slice 97.8% / 97.2%; top 98.4% / 97.8% | signoff coverage, run 71 | 3f95462 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice's draw 29 of 30 / 19 of 20 (survivors 8 and 104); top's draw 29 of 30 / 18 of 20 (survivors 3, proved equivalent, and 99 and 103, which the slice bench kills); survivors in runs/mutant_survivors.rst | signoff mutants, run 71 | 3f95462 |
| Cells per slice | about 25,000 | 34,628 synthesized (48 entries); planned size corrected to 34,400, a deviation from the estimate | signoff size, run 71 | 3f95462 |
| Cells in the top's own logic | about 15,000 | 43,969 synthesized (40,789 without buffers and ties); planned size corrected to 43,600, a deviation from the estimate | ORFS synthesis and sign-off's size check, run 71 | 3f95462 |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice -54.3 ps (684 endpoints, TNS -18.3 ns), met at TT and FF; top -227.1 ps (519 endpoints, TNS -17.7 ns) on slice 1's `rsp_data[9]`, -103.1 ps at TT, -36.5 ps at FF; flat -556.5 ps (2,190 endpoints) on the 263 um net to slice 1's `rsp_data[9]` in run 71 | signoff slack, run 75; flat timing, own checks of run 71 | 1b6ec29, b7674fa; 3f95462 |
| Worst hold slack | 0 at sign-off | slice met at SS, -37.7 ps at TT, -64.5 ps at FF (8 endpoints); top -4.3 ps at SS, -22.5 ps at TT, -35.2 ps at FF (235 endpoints); flat -63.2 ps at FF (343 endpoints) in run 71 | signoff slack, run 75; flat timing, own checks of run 71 | 1b6ec29, b7674fa; 3f95462 |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | 61.5 / 42.2 ps routed | flat timing, own checks of run 71 | 3f95462 |
| Clock slew at TT, port register skew | 60 ps; 46.9 ps | slice 116.9 ps on 65 pins, port skew 127.2 ps at SS on 59 of 1,391 port registers; top 77.4 ps on 5 pins, port skew met at SS, 51.5 ps at TT and 57.1 ps at FF on 7 of 2,405 port registers | signoff clocks, run 75 | 1b6ec29, b7674fa |
| Slew at SS | 320 ps | slice 35 pins over, worst 432.3 ps; top 804 pins over, worst 659.7 ps at an egress register's input | signoff electrical, run 75 | 1b6ec29, b7674fa |
| Routing and LVS | clean | slice clean: no router violation after the last-violation stage, LVS passes; top 1 router violation and 1 finding at sign-off (an M3 gap of 3 nm to a VSS via stack in the west strip), LVS passes | signoff routing and lvs, run 75 | 1b6ec29, b7674fa |
| DRC | clean | slice passes, no gap on the whole die; top M5.S.2 at slice 0's south edge (2 markers at one place), and the gap check finds that place and the routing finding's M3 gap on the whole die and no other | signoff drc, `make drc-gaps`, run 75 | 1b6ec29, b7674fa |
| IR drop, static | 1% slice, 2% top | slice 0.79% on VSS, 0.74% on VDD; top 1.65% on VDD, 1.41% on VSS | signoff ir, run 71 | 3f95462 |
| Power, TT | | slice 56.7 mW; top 264.3 mW with each slice at the slice's 56.7 mW | signoff power, run 75 | 1b6ec29, b7674fa |
| Slice utilisation, routed (cells with taps and macros over the core) | 53% | 52.2% (cells 6,052 um2, macros 3,248 um2, core 17,811 um2) | floorplan check on run 32's final database, run outside make signoff | d5cfa33 |
| Die area | | 433.728 x 213.84 um, 92,748 um2 (the outline is fixed) | signoff size, run 71 | 3f95462 |
| Channels | at most 12 um | 10.80 and 10.78 um | floorplan check, own checks of run 71 | 3f95462 |
| Descriptor flops in their strips (design review, R10) | 912 range flops west, 768 base flops east | routed top of run 71: 218 of 912 (692 in the horizontal channel) and 0 of 768; with fences in run 25: 912 and 768, but 49,757 gcells over at global route, so the fences are out | floorplan check, own checks of run 71, and run 25 | 3f95462; 8125ee6 |
| SLVT share | at most 35% | slice 11.1%, top 3.2%, routed | `scripts/check_vt_share.tcl`, own checks of run 71 | 3f95462 |
| Scan chains | full scan, chains by clock | slice 2 chains of 3,905 and 3,904; top 7 `core_clk` chains of 1,527 to 1,528 and one `ctrl_clk` chain of 97; each traced flop by flop against the stitch report and shifted through in simulation on the routed netlists | `scripts/scan_shift.sh`, own checks of run 71 (second run; runs/closure_twelfth.rst) | 3f95462 |
| Withdrawn fakeram_256x128 in any netlist | none | none in the synthesized and routed netlists of both levels | `scripts/check_withdrawn.tcl`, own checks of run 71 | 3f95462 |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus), own checks of run 71 | 3f95462 |

## Status

The RTL is frozen at commit 37e302e. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Since the freeze
there have been six:

| Commit | Change | Reason |
|---|---|---|
| 71100fe | three slice checks wait until reset has acted once (simulation only) | a line of the gate-level simulation report of run 20 |
| c31a0db | the lookup's cycle-4 and cycle-5 registers load on issue and on the tag compare under clock gates that open on register conditions, with the same behaviour at the ports | sign-off's setup miss of 87.7 ps at the stage-4 gate's enable, run 40 (runs/closure_fifth.rst) |
| 72b4506 | the combine entries' and the L2 answer registers' clock gates open on register conditions | sign-off's setup miss of 131.0 ps at a combine mask gate's enable and global route's 374.8 ps at the L2 answer gate's enable, run 47 (runs/closure_sixth.rst) |
| 0876180 | the fill unit takes an ID as outstanding from its AR transfer | the miss run's section `fill_early` |
| b500756 | a translation miss right behind a hit in its set replaces the other way | the slice bench's `lru_neighbour` |
| 3f95462 | a rise of `fence_req` after an early fall gets its own closes and walk | the slice bench's `fence_rerise` |

The planned size is corrected to 34,400 cells a slice and 43,600 in the top's own
logic at 48 combine entries (the lowest setting), about 181,000 in all. This is a
deviation from the estimate of the requirements (about 25,000, 15,000 and 115,000),
and doc/plan.rst (Sizes and margins) gives the reasons.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables
(doc/design_review.rst), the protocol model checks (doc/model_check.rst), the RTL at
full size, the testbench with its reference model, the slice bench at the slice's
own ports, the constraints for both modes at both levels, scan at both levels, the
flow from synthesis to GDS, the integration notes (doc/integration.rst), the rebank
record (doc/rebank.rst), and CI in 12 to 22 minutes (runs/ci_time.rst). In run 71
both levels pass IR drop, equivalence, the bench, coverage, mutants, gate-level
simulation and every other functional check. `make handoff` wrote the hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) of run 71. The closure
rounds and what each run changed are recorded in runs/ (closure_first.rst to
closure_fourteenth.rst).

Open (signoff/pending lists each miss with its figure and cause):

- Setup at the top (-227.1 ps at SS in run 75, -223.7 ps in run 71): the west
  input ports carry up to five hold buffers from global route's hold repair, and
  one net of 263 um from the L2 answer registers to slice 1's `rsp_data[9]` has a
  single BUFx24 at its driver and no repeater (2.27 ns of slew at the slice's pin
  and -556.5 ps in flat timing in run 71).
  The top's post-route ECO is not in `make signoff`. Its first run (run 74, on run
  71's routed top, runs/closure_thirteenth.rst) took one `ctrl_clk` root buffer out
  (skew at the crossing 28.0 ps slow on the routed parasitics), put repeaters on the
  128 wires over 230 um, that net's among them, and took the setup misses from 459
  endpoints to 15 on its own view, the worst then `scan_out[0]` at -214.4 ps: slice
  0's scan output leaves the slice 744 ps after its clock pin, which the slice's
  budget allows but the top's port budget does not. Its detailed route stopped
  twice on a pin without access (DRT-1231), each stop costing about an hour, and it
  was stopped by hand, so none of this is routed or signed yet. From commit b0c71a8 the top's
  tree and routing read the slice's tree-stage views so that they run beside the
  slice's routing, which costs up to about 40 ps at the slices' pins (doc/plan.rst).
- The top's routing in run 75: one M3 gap of 3 nm between `_17883_` and a VSS via
  stack's 90 nm pad in the west strip at (13.427, 50.760) um, where the cells fill
  75 to 90% of the rows between y = 30 and 175 um. The detailed route left 4
  violations there after 30 passes and the last-violation stage 1 after its first
  round; a second round that routed the net alone still had it after its first
  pass, and one that took off the 103 nets around it as well made 16 violations
  after 21 passes. The stage now drops a round that makes no progress, and its
  second round under that rule was not run to its end on run 75's top.
- M5 line ends 26 nm apart (M5.S.2 asks 40) at slice 0's south edge, (126.97,
  112.44) um: a top VIA56 0.11 um inside the slice's outline on the track of one
  of the slice's VIA45s. The router does not see that rule against the slice's
  abstract; a band kept free of top vias inside each slice's edge would mend it,
  and was not run.
- The top's 804 slew pins at SS, 235 hold endpoints at FF, clock slew and port
  register skew at TT and FF (run 75), from the global route's repairs.
- The residency lines SRAM's column in the slice: the macro blocks M2 and M4, the
  only horizontal layers of the slice, and about 1,450 nets cross the column south
  of it (runs/closure_eleventh.rst). Run 71's global route ended 1,381 gcells over
  there, with its routing, LVS and DRC findings. The flow now keeps 0.30 of M2 and
  0.05 of M4 back in place of 0.40 and 0.15, and run 75's global route ended with no
  overflow, but the column is left within about 5% of its capacity. A lasting fix
  takes nets out of the column (scan links, the lookup row) and was not tried.
- The slice's post-route ECO on run 75's routed slice stopped three times on a pin
  without access (DRT-1231), one pin a session, and its fourth session stood at 515
  violations after ten passes when it was stopped by hand, so run 75's slice is
  signed without it, and `SLICE_ECO` now defaults to 0. route_eco.tcl takes the wires off one such pin's net a session,
  where the last-violation stage (route_fix.tcl) takes every pin that the session
  named.
- Setup in the slice (-54.3 ps at SS in run 75, without the post-route ECO; -85.2
  ps with it in run 71): the combine buffer's entry-ahead index starts most misses. A one-hot copy gained about 50 ps on those paths but
  placed with over a thousand gcells over (runs 68 to 70), so it is not in the RTL.
- Hold at FF in the slice (-64.5 ps on `u_lookup.victim_way` in run 75, -63.2 ps
  on the translation LRU scan links in run 71), clock slew (116.9 ps at TT in run
  75), port register skew (127.2 ps at SS) and 35 slew pins in the slice.
  The skew between the clocks' registers at the crossing (61.5 ps at SS in run 71).
- The post-route ECO does not reach the setup that its own repair estimates (-55.6
  ps estimated, -87.8 ps once routed and extracted in run 71), and in a congested
  slice its route sessions take close to two hours.
- Mutant survivors 8 and 104 of the slice's draw in run 71: the slice bench's
  `fence_rerise` kills 8 when it is made by hand, and 104 is argued equivalent under
  the age queue's contract, which is assumed (runs/mutant_survivors.rst).
  Survivor 3 of the top's draw in run 71 is proved equivalent (`make
  mutant-proofs`), and survivor 107 of the top's draw at 72b4506 is proved equivalent given two rules of
  the combine buffer, one of which is checked only in simulation (`make
  entry-release`). Survivors 99 and 103 of the top's draw are killed by the slice
  bench, which sign-off's mutants check does not run.
- A false path with a written reason to a slice pin (for example `u_slice*/blk_ready`)
  passes CI's early sign-off, which only notes that such an exception needs a proof;
  only the whole sign-off judges it (runs/closure_tenth.rst).
- The descriptor tables in their strips (design review, R10). Fences put every flop
  there (run 25), but the global route then overflowed in the strips (49,757 gcells
  against 229), so the fences are out of the flow and the strips need room.
- The global router drops the clock tree's non-default rules under congestion, one
  root a round, so the flow takes them off; clock nets route without double spacing.
- Sign-off's drc check runs the flow's KLayout deck on sampled 10 um windows of a
  large die, and that deck drops M1 to M3 spacing markers that touch an edge of 36 nm
  or less, which takes in most gaps between plain wires (runs/own_checks.rst). The
  gap check (`scripts/drc_gaps.drc`) runs as an own deck in each level's sign-off
  and on the whole die of both levels in `make own-checks`, where it stands in for
  the windows that sign-off leaves out.
- `signoff run --release`, once both levels pass.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on `rop_write` and
`--only lock,design,bench` on `rop_slice`, the directed runs at the slice's own ports
(`make slice-bench`), takes the slice through global placement with the project's
own placement and floorplan checks, runs `signoff run --early` on the globally
placed slice and on the top's synthesized netlist with the placed slice's views,
and runs the four-state reset simulation and the gap check on its good and bad cases
(`make drc-gaps-case`). The four groups run side by side, and the top is
synthesized beside the slice's global placement. Once each test had a process of
its own, which cut the testbench's compile from about 11 minutes to under 2,
clean-clone trials took 12 to 13 minutes (runs/ci_time.rst); on the machine of the
release run, trials beside its detailed routes took 15 minutes at d5cfa33 and 20 at
a documents-only commit after d5cfa33, and on the machine of runs 47 to 52 they took
6 minutes at b2a21ac and 8.5 at f737c18.
Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS (the slice's post-route ECO only with `SLICE_ECO=1`), `signoff run` on the slice and then the top, and the own checks; the slice's routing, views and sign-off (8 and 6 threads) run beside the top's synthesis, placement, tree, global route and detailed route (7 threads), which read the slice's views after its clock tree; the top's final report, GDS and sign-off read the routed slice's views and GDS; 5 h 6 min at f8014fe; at b2a21ac (run 47) the slice was signed after 1 h 55 min and the run stopped in the top's global route after 3 h 32 min; not yet run from a clean checkout in the present order |
| `make own-checks` | scan shift simulation at both levels, four-state reset, flat timing with the skew between the clocks, SLVT share, floorplan and channels, metal and via gaps on the whole die of both GDS, withdrawn shape, on the sign-off runs in build/signoff |
| `make drc-gaps` | metal and via gaps below each layer's least spacing, at any edge length, on the whole die of both levels' GDS (`scripts/drc_gaps.sh`, about a minute a level) |
| `make bench` | lock, design and testbench at both levels |
| `make slice-bench` | the slice's directed runs at its own ports (`tests/slice_bench/run.sh`: translation LRU behind a hit, fence rises after an early fall), which the top's testbench cannot reach |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make slice-place`, `make slice-final` | the slice through detailed placement, or to GDS |
| `make slice-abstract`, `make slice-tree-views`, `make slice-views` | the slice's views (LEF, Liberty at SS, TT and FF) from the placed slice or the slice after its tree, for the top's flow, or from the routed slice with its netlist and SPEF, for sign-off |
| `make top-place`, `make top-final` | the top through placement, or to its final database, with four slices from their views |
| `make xreset` | the four-state reset simulation in Icarus |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode) in build/handoff, with build/handoff/MANIFEST.csv; it takes them from the sign-off runs in build/signoff and fails if any input is missing or differs from what sign-off read |
| `make rebank-paths` | the combine SRAMs' read route and bank select paths in the routed slice at SS (doc/rebank.rst) |
| `make integration-tables` | the pin and macro tables of doc/integration.rst, from the final databases |
| `make mutant-proofs` | the formal proofs for the surviving mutants (SymbiYosys), outside CI |
| `make entry-release` | the combine buffer's release rule, checked in every run of the testbench, and its bad input, which must fail on it, in CI (about a minute on four threads) |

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
| tests/ | four-state reset check, mutant proofs, release check and the test inputs of the project's checks |
