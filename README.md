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

`rop_write` routed in the release run (run 33, 433.728 x 213.84 um, cell outlines
drawn by scripts/layout_picture.sh): the four slices in a 2x2 array with 10.8 um
channels, the west strip with the input registers, surface check and crossbar, and
the east strip with the egress, the fill unit and the two L2 macros beside the
horizontal channel. [The routing view](runs/pictures/rop_write_route.png) of the same
run, as the flow's final report drew it, shows M6 and M7 over the slices and the
detailed router's remaining violations as crosses, most of them in the west strip,
and [the routed slice](runs/pictures/rop_slice_route.png) (run 32) has its four
lookup macros in the north-west corner and its four combine macros as a 2x2 group
east of the centre.

**The unit is not signed off.** Release 1.0 is commit d5cfa33, built by one
`make signoff` on a clean clone in a build folder that started empty (runs 32 and
33, runs/closure_second.rst and runs/closure_third.rst), and it goes out with every
miss listed. Both levels were routed and signed in that run, and both end in
`SIGNOFF FAIL`. The slice (run 32) passes routing, LVS, DRC, IR drop and every
functional check, and misses setup at SS by 111.2 ps, hold by 26.3 ps, clock slew,
port register skew and slew. The top (run 33) passes IR drop with its rebuilt grid
(1.80%), the slice abstract check and every functional check, and misses setup at SS
by 292.7 ps, hold by 187.7 ps, clocks, slew, and routing and LVS (851 router
violations, 104 shorts). `signoff run --release` was not run, because it needs both
levels to pass. The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, SDC) were written by the run's own `make handoff` step from the
signed databases, 24 files with their manifest (`handoff: PASS`).

## Targets and results

Each figure names the run that made it and the commit it ran at; runs are recorded
in [runs/](runs/runs.csv). runs/signoff.csv is written by `signoff run --record`
inside `make signoff` and holds both levels' figures of the release run (runs 32
and 33). Figures of the SRAMs rest on their typical-only views,
and the top's on the slice's abstract, so they are estimates. The layout figures
predate the RTL mends of 0876180, b500756 and 3f95462. No layout of the mended RTL
has been signed yet: run 71 (`make signoff` of the mended design) had routed the
slice and was in its post-route ECO when this record was written
(runs/closure_tenth.rst).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Quads in per 1000 cycles (full-coverage hits) | 4000 | 4000 | signoff bench, runs 32 and 33 | d5cfa33 |
| Blocks out per 1000 cycles | 1000 | 1000 | signoff bench, runs 32 and 33 | d5cfa33 |
| Hit quad merged, cycles from the west input register | at most 11 | 8 | signoff bench, runs 32 and 33 | d5cfa33 |
| Evicted block's last beat at the east port, cycles | at most 9 | 8 | signoff bench, runs 32 and 33 | d5cfa33 |
| Full drain of all slices, cycles | at most 300 | 190, and 192 with a 120-cycle fill pending in every slice | signoff bench, run 32; testbench `test=drain` | d5cfa33, 6ecbe5e |
| RTL coverage, lines / branches | at least 90% / 90% | slice 98.2% / 97.5% (run 32); top 98.6% / 98.0% (run 33); top 98.4% / 97.8% at 32fb097 (CI trial) | signoff coverage, runs 32 and 33; CI trial of 32fb097 | d5cfa33; 32fb097 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice's draw 30 of 30 / 19 of 20 (run 32, survivor 102 in runs/mutant_survivors.rst); top's draw 29 of 30 / 20 of 20 (run 33, survivor 3 at rtl/rop_evict_bank.sv line 167); at 72b4506 the top's control draw is 19 of 20, survivor 107 proved equivalent given two stated rules of the combine buffer (`tests/mutants/run.sh combine_mask`, runs/mutant_survivors.rst); at 32fb097 the top's draw is 29 of 30 / 18 of 20, control survivors 99 and 103 in the slice fence, which the top's ports cannot reach and the slice bench kills | signoff mutants, runs 32 and 33; sign-off's mutants check on 72b4506; CI trial of 32fb097 | d5cfa33; 72b4506; 32fb097 |
| Cells per slice | about 25,000 | 34,392 synthesized (48 entries); planned size corrected to 34,400, a deviation from the estimate | signoff size, run 32 | d5cfa33 |
| Cells in the top's own logic | about 15,000 | 43,555 synthesized; planned size corrected to 43,600, a deviation from the estimate | ORFS synthesis and sign-off's size check, run 33 | d5cfa33 |
| Worst setup slack, SS, OCV, uncertainty, scan, clock gates | 0 at sign-off | slice -111.2 ps (539 endpoints, TNS -24.3 ns), met at TT and FF (run 32); top -292.7 ps (994 endpoints, TNS -44.8 ns), -83.0 ps at TT, -23.3 ps at FF (run 33, an estimate on the slice's view); flat -437.1 ps (run 33) | signoff slack, runs 32 and 33; flat timing, own checks of run 33 | d5cfa33 |
| Worst hold slack | 0 at sign-off | slice -26.3 ps (SS), -24.3 ps (FF, 18 endpoints) (run 32); top -187.7 ps at SS (1,415 endpoints), -156.5 ps at FF (3,343 endpoints) (run 33) | signoff slack, runs 32 and 33 | d5cfa33 |
| Skew between `core_clk` and `ctrl_clk` registers, SS / FF | at most 30 ps | 112.1 / 108.3 ps routed (run 33); 71.4 / 53.9 ps in run 20 | flat timing, own checks of run 33 | d5cfa33 |
| Clock slew at TT, port register skew | 60 ps; 46.9 ps | slice 185.7 ps on 132 pins, port skew 66.0 ps at SS (run 32); top 135.0 ps on 13 pins, port skew 130.3 ps at SS on 1,063 of 2,395 port registers (run 33) | signoff clocks, runs 32 and 33 | d5cfa33 |
| Slew at SS | 320 ps | slice 269 pins over, worst 565.1 ps (run 32); top 618 pins over, worst 1,189 ps on an L2 answer register's input (run 33) | signoff electrical, runs 32 and 33 | d5cfa33 |
| Routing and LVS | clean | slice clean: 0 router violations, sign-off's routing and LVS pass (run 32); top 851 router violations after 11 passes, 104 shorts in LVS (run 33) | signoff routing and lvs, runs 32 and 33 | d5cfa33 |
| IR drop, static | 1% slice, 2% top | slice 0.87% on VSS, 0.70% on VDD (run 32); top 1.66% on VDD, 1.80% on VSS with the rebuilt grid (run 33) | signoff ir, runs 32 and 33 | d5cfa33 |
| Power, TT | | slice 57.0 mW, 44.3 mW of it in the SRAMs (run 32); top 268.4 mW with the slices at run 32's figure (run 33) | signoff power, runs 32 and 33 | d5cfa33 |
| Slice utilisation, routed (cells with taps and macros over the core) | 53% | 52.2% (cells 6,052 um2, macros 3,248 um2, core 17,811 um2) | floorplan check on run 32's final database, run outside make signoff | d5cfa33 |
| Die area | | 433.728 x 213.84 um, 92,748 um2 (the outline is fixed) | floorplan check, own checks of run 33 | d5cfa33 |
| Channels | at most 12 um | 10.80 and 10.78 um | floorplan check, own checks of run 33 | d5cfa33 |
| Descriptor flops in their strips (design review, R10) | 912 range flops west, 768 base flops east | routed top of run 33: 96 of 912 and 0 of 768; with fences in run 25: 912 and 768, but 49,757 gcells over at global route, so the fences are out | floorplan check, own checks of run 33, and run 25 | d5cfa33; 8125ee6 |
| SLVT share | at most 35% | slice 7.7%, top 3.6%, routed | `scripts/check_vt_share.tcl`, own checks of run 33 | d5cfa33 |
| Scan chains | full scan, chains by clock | slice 2 chains of 3,905 and 3,904; top 7 `core_clk` chains of 1,527 to 1,528 and one `ctrl_clk` chain of 97; each traced flop by flop against the stitch report and shifted through in simulation on the routed netlists | `scripts/scan_shift.sh`, own checks of run 33 | d5cfa33 |
| Withdrawn fakeram_256x128 in any netlist | none | none in the synthesized and routed netlists of both levels | `scripts/check_withdrawn.tcl`, own checks of run 33 | d5cfa33 |
| Control outputs unknown after reset | none | none | `tests/xreset/run.sh` (Icarus), own checks of run 33 | d5cfa33 |

## Status

The RTL is frozen at commit 37e302e. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Since the freeze
there have been six: 71100fe, which makes three slice checks wait until reset has
acted once (simulation only; it names the gate-level simulation report line of run
20), c31a0db, in which the lookup's cycle-4 and cycle-5 registers load on issue
and on the tag compare's result under clock gates that open on register conditions,
with the same behaviour at the ports, for sign-off's setup miss of 87.7 ps at the
stage-4 gate's enable in run 40 (runs/closure_fifth.rst), and 72b4506, in which the
combine entries' and the L2 answer registers' clock gates open on conditions that
registers decide and the allocation decision and the L2 tag compare select the
registers' new values, for sign-off's setup miss of 131.0 ps at a combine mask gate's
enable in run 47 and global route's 374.8 ps at the L2 answer gate's enable in the
same run (runs/closure_sixth.rst), and three mends of defects found at the ports,
each for a test that failed (97af951): 0876180 (the fill unit takes an ID as
outstanding from its AR transfer, for the miss run's section `fill_early`), b500756
(a translation miss right behind a hit in its set replaces the other way, for the
slice bench's `lru_neighbour`) and 3f95462 (a rise of `fence_req` after an early fall
gets its own closes and walk, for `fence_rerise`). The slice synthesizes to
34,400 cells with the first; the release run predates all but the first.

The planned size is corrected to 34,400 cells a slice and 43,600 in the top's own
logic at 48 combine entries (the lowest setting), about 181,000 in all. This is a
deviation from the estimate of the requirements (about 25,000, 15,000 and 115,000),
and doc/plan.rst (Sizes and margins) gives the reasons.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables
(doc/design_review.rst), the protocol model checks (doc/model_check.rst), the RTL at
full size, the testbench with its reference model (every mutant of both draws now
caught, or proved equivalent given two stated rules of the combine buffer,
runs/mutant_survivors.rst), the constraints for both modes at both levels, scan at
both levels, the flow from synthesis to GDS, the integration notes
(doc/integration.rst) and the rebank record (doc/rebank.rst), and CI in 12 to 20
minutes (runs/ci_time.rst). At the slice, routing, LVS, DRC and static IR drop are
closed in the release run, and at the top the static IR drop and the slice's
abstract. The hand-off target (`make handoff`) built the views of both levels from
the release run's signed databases.

Done in the closure rounds (runs/closure_first.rst, runs/closure_second.rst,
runs/closure_third.rst, runs/closure_fourth.rst, runs/closure_fifth.rst,
runs/closure_sixth.rst, runs/closure_seventh.rst, runs/closure_eighth.rst,
runs/closure_ninth.rst, runs/closure_tenth.rst):

- Three defects found at the ports are mended, each with a test that failed before
  (runs/closure_tenth.rst): a fill beat before its read's AR transfer was taken as
  its response (0876180), a translation miss right behind a hit in its set replaced
  the way just hit (b500756), and a rise of `fence_req` after an early fall got no
  walk (3f95462). The slice bench (`make slice-bench`) drives the slice's own
  ports, which the top cannot reach, and also kills the two control mutants of the
  new fence flag that the top's draw leaves (runs/mutant_survivors.rst).
- The top's floorplan check reports the descriptor tables under a verdict of its
  own (floorplan_top_tables, open for R10), so every other rule fails the check
  again, and the top's placement stops on it (60b26ce). CI's early sign-off of the
  top reads the placed slice's views and judges the paths into and out of the
  slices (32fb097).

- Run 63 is `make signoff` on a clean clone in an empty build folder, the first in
  the order where the top's tree waits for the routed slice's views. Its slice
  signed `SIGNOFF FAIL` with 21 checks passed: setup -89.1 ps at SS on 591
  endpoints (TNS -13.9 ns, run 59: -109.4 ps on 1,158), hold -3.1 ps at FF on two
  scan links, 92 slew pins, clock slew and port skew on the translation LRU
  registers, and the ECO's route violations at the residency lines SRAM's
  south-east corner, which fail routing, LVS (10 shorts) and DRC (6 findings).
  The run stopped after the slice on the floorplan check of the placed top (the
  descriptor tables, R10), which no longer stops the flow (fa9d91a), and went on in
  the same build folder with the top.
- The post-route ECO routes each try in a session of its own (eco_droute.tcl). In
  run 63 its setup round routed in one session to 87 violations, and its hold round
  stopped once on a pin without access and routed to 42 in a new session, where
  restarts in one session had held at 10,420 (run 59).
- The top's tree takes out the tree builder's delay buffers while its latest
  register group is later than the slices' port registers. In run 63 111 came out,
  the top's register groups came to 716.4 ps at SS against 964 ps in run 56, the
  tree stage's hold repair needed 4,484 buffers against 8,165, and the skew between
  the clocks at the tree stage came to 41.4 ps against 58.1 ps.

- The post-route ECO runs in two rounds, setup and then hold, each routed and
  extracted before the next repair. It also takes the wires off the nets of the
  cells beside each changed one, and in run 61 its setup round then routed without
  a stop on a pin without access (7 violations after the last pass), while its hold
  round still stopped twice. In one round its hold repair ran where the nets
  just changed had no parasitics, found 1,395 endpoints and put 999 buffers in,
  some on the slice's worst setup path. On run 53's routed slice (run 59 against run
  53) sign-off then read setup -109.4 ps against -138.2 ps, and hold met at every
  corner against -31.9 ps at FF.
- The clock trees of both levels are built with clock wires fitted to global route
  (0.0193 kohm and 0.235 fF a micron). On the slice (run 53 against run 48, same
  placement) the clocks at global route came within 8.0 ps of the tree at the median
  (22.0 ps before, one pin in ten over 17.7 ps against 45.1), and the routed slice
  read -122.6 ps before its ECO against -179.3 ps.
- The top's tree is built on the routed slice's views and balances each slice to
  the mean latency of its port registers (316.7 ps at SS in run 48's slice), which
  the views now carry, in place of its latest flop (454.2 ps), and the top's tree
  has a buffer every 60 um. From run 49's placement the tree stage's hold repair
  then ended with no miss within its buffer limit (run 54: stopped at 11,053 buffers,
  -198.2 ps), the latest register clock at global route came 109.3 ps after the tree
  against 232.2 ps, setup repair at global route ended at -291.4 ps with TNS
  -29.5 ns (run 55: -391.3 ps, -101.2 ns), and hold repair started on 1,435 endpoints
  against 2,140 in run 47 (runs 54 to 56).
- The combine entries' address, mask and age gates and the L2 answer gates open on
  register conditions (72b4506). On the slice from synthesis (run 48 against run 47,
  same flow) global route's setup repair ended at -52.0 ps and TNS -7.3 ns against
  -79.5 ps and -20.3 ns, and sign-off's setup at SS read -109.7 ps on 673 endpoints
  (TNS -19.1 ns) against -131.0 ps on 905 (TNS -42.7 ns); the combine gates left the
  list of misses.
- Run 47 (`make signoff` of b2a21ac on a new machine, empty build folder) closed the
  slice's slew and capacitance at every corner.

- The post-route ECO edits the slice's clocks on the extracted database before it
  repairs (flow/scripts/clock_eco.tcl): long clock leaves are split among copies of
  their driver, gates with late enables become SLVT ICGx5 and are clocked later
  within their flops' slack, and late port registers take earlier clocks. On the
  release slice (run 43, after run 40's ECO) clock slew at TT went from 186.1 ps on
  133 pins to 97.3 ps on 17, port register skew from 40 registers over (66.6 ps) to
  10 (63.2 ps), and slew at SS from 62 pins to 27; setup stayed at -90.4 ps, since
  the fast corner's hold held most gates back in that run.
- The lookup's stage-4 and stage-5 registers load on issue and on the tag compare
  under gates that open on register conditions (c31a0db). From synthesis (run 46)
  the lookup is no longer the worst path at global route, which ended at -79.7 ps
  with no gcell over, against -96.4 ps and 102 for the release slice, and the
  detailed route ended clean.

- The lookup SRAMs' clock buffers stand at the macros' open end, so the tree net no
  longer climbs the gaps of the macro row. At global route the latest SRAM clock
  came from +304.2 ps late to +148.9 ps (run 31), and the routed slice's setup at SS
  from -516.4 ps (run 29) to -111.2 ps (run 32).
- The post-route ECO's routing findings had their cause in extraction run in the
  ECO's own session, which rewrote the routed wires (71,427 patch rectangles became
  610 on run 19's slice). Extraction now runs in a session of its own, and on the
  release run's slice the ECO routed its 879 changed cells clean in 55 minutes and
  passed sign-off's routing, LVS and equivalence checks (run 40). The ECO is part of
  the slice's flow since commit 65108bc. In run 42 its route stopped on a pin without
  access and, with the pin not found in the error's message, the stage routed the
  whole slice again and left 848 violations. It now reads the pin from the route's
  log and retries with that net (e7350b6), which has not yet run on such a stop. At
  the top the ECO runs only with `ROP_ECO=1`.
- The port budgets follow the registers' mean clock arrival, which the SDC computes
  when it is read. The flow's stage SDC keeps the arrival of the tree stage as a
  number, and with it the ECO read +6.3 ps of hold where sign-off read -15.6 ps on
  the same inputs (run 40). Global route and the ECO now read the constraints again
  (runs/closure_fourth.rst).
- The lookup's stage-4 and stage-5 clock gates are retimed like the combine gates.
  The stage-4 gate had been clocked 195 ps ahead of its flops, and setup repair at
  global route had spent most of its moves on its enable. On run 32's placement the
  repair then ended at -53.4 ps and TNS -0.2 ns, against -113.2 ps and -22.9 ns
  (run 42).
- The top's power grid, rebuilt with M6 and M7 straps over the slices
  (runs/top_pdn.rst), and the slice's abstract, now the same before and after the
  slice is routed, are both in the release run, and the top's sign-off passes both
  (run 33: IR drop 1.66% on VDD and 1.80% on VSS).
- The scan shift check traces every chain flop by flop against the stitch report,
  and the floorplan check holds the descriptor tables to their strips.

Open (signoff/pending lists each miss with its figure and cause):

- The mended RTL is not yet laid out and signed at either level. Run 71 routed the
  slice to 179 violations after the detailed router's ten passes, and read setup
  -124.1 ps (TNS -44.4 ns) and hold -31.4 ps before its ECO, whose setup round was
  routing when this record was written; its top was placed and waited for the
  routed slice's views. On the slice's tree-stage views the top's global route
  ended setup repair at -382.6 ps on a miss response into a slice (probe 72).
- The slice's placement does not hold under small netlist changes. With the mends,
  as with the one-hot trials, global placement ran 1,842 iterations to 220.6 mm of
  wire against run 63's 808 and 204.8 mm, and global route ended 1,381 gcells over
  (run 63: none), over and beside the residency lines SRAM. Placed with the
  routability mode off (probe 73), the same slice had more overflow, so that mode is
  not the cause (runs/closure_tenth.rst).

- `make signoff` has not yet routed the top. Run 63 (the order where the top's tree
  waits for the routed slice's views) reached the top's global route: 94 gcells
  over, setup repair to -205.5 ps and TNS -3.0 ns (run 56: -291.4 ps, -29.5 ns),
  and hold repair from 1,719 endpoints at -103.3 ps, which was still running when
  the session ended. Outside it,
  run 60 routed run 56's top tree with the flow's steps: hold repair at global route
  took 99 minutes and ended at -100.9 ps on `u_fill.fill_araddr[21]`, and the
  detailed router left 142 violations after its 11 passes (run 33: 851), all but two
  in one box of the horizontal channel west of the vertical channel
  (runs/closure_eighth.rst).
- The combine buffer's entry-ahead index starts most of the slice's setup misses
  before its ECO (1,145 of 1,799 in run 63). A one-hot copy of it gained about 50 ps
  on those paths, but the changed netlist placed with 5% more wire and over a
  thousand gcells over at global route (runs 68 to 70), so it is not in the RTL.
- The top's clocks still come out later at global route than the tree built them
  (27.6 ps at the median, 109.3 ps at worst in run 56; 33.6 ps at the median and
  101.8 ps at one pin in ten in run 63). With the delay chains cut the top's register
  groups sit at 716.4 ps at SS (run 63), still over the insertion budget of
  doc/plan.rst, and setup after the tree stage's repair read -177.1 ps on a scan
  output against -122.2 ps in run 56.
- The slice's post-route ECO does not reach the setup that its own repair estimates.
  In one round it signed worse than the routed database it started from in runs 47,
  50 and 53 (run 47: -96.0 ps routed, -131.0 ps signed; run 48: -179.3 and -109.7 ps;
  run 50, without the clock edits: -170.3 ps signed; run 53: -122.6 and -138.2 ps).
  In two rounds (run 59) its setup round reported -36.7 ps and read -106.9 ps once
  routed and extracted, and that round's route held at 10,420 violations after two
  restarts on pins without access; the hold round took them to 41. Its route left
  violations at the residency lines SRAM's south-east corner in runs 48, 52 and 53
  (17 shorts in run 53), where about 50 cells fill the rows under the macro's lowest
  pins. Rows cut back at the lookup macros' pin edges (runs 58 and 61) cost the
  lookup SRAMs' paths about 90 ps at global route, so that keep-out is not in the
  flow. In run 48 it moved 145 port
  registers to one clock leaf and left one M2 spacing error at the residency lines
  SRAM's pin edge, which a reroute of the net did not clear (run 51). With at most
  four moved registers a leaf (run 52) hold at FF came back to -18.2 ps, but setup
  read -130.7 ps, registers moved up to 50 um kept a clock slew over 260 ps, and the
  route left 29 violations beside that SRAM; the translation LRU registers are
  already 125 ps late on the routed database, before the ECO.
- The slice's static drop on VSS read 1.08% (limit 1%) in run 47, at the end of a row
  beside a macro where an SRAM clock buffer and a leaf buffer sit together; runs 48
  and 52 pass.
- Survivor 107 of the top's control draw at 72b4506 (the mask gate's enable with
  `stage6_valid` stuck at 1) is proved equivalent on the combine buffer alone, given
  two rules of its environment. One of them, that the eviction releases only a
  closed entry, is still an assumption of the proof and is not proved. It is checked
  in simulation by a release check bound into every slice's combine buffer over the
  testbench's twelve runs (`make entry-release`, runs/mutant_survivors.rst), which
  CI runs and `signoff run` does not.
- Setup at SS in the slice: -111.2 ps in the release run (run 32), -87.7 ps after
  the post-route ECO on the same database (run 40) and -90.4 ps after a second one
  with the clock edits (run 43); -131.0 ps in run 47 (b2a21ac) and -109.7 ps in run
  48 (72b4506), whose worst path is the queue's head into the residency lines SRAM's
  address (runs/closure_sixth.rst). Before those runs the misses were spread over the
  combine buffer, the eviction and the lookup stage, and their common cause is skew
  between the gated clock groups (group means from 334 to 420 ps at SS in run 32).
  Retiming the lookup's gates took global route's setup repair to -53.4 ps (run 42),
  but their single level of leaf buffers, spread over 90 um on the gate's own
  output, came out up to 182 ps later than the tree at global route, and the hold
  repair for it cost setup again (runs/closure_fourth.rst). The lookup's load
  enables of c31a0db take the tag compare off the gates' enables instead; the
  lookup SRAMs then miss on both their inputs and their read data (run 46), and the
  combine address gates' enables are the worst paths.
- Hold at the slice's inputs (-26.3 ps in run 32, -15.6 ps after the ECO of run 40,
  which had repaired against the tree stage's port budgets; global route and the ECO
  now read the constraints again), and at the top (-187.7 ps at SS and
  -156.5 ps at FF on 3,343 endpoints in run 33). At the top 80% of the misses left
  after the tree were scan links between clock leaves. The top's chains are now
  reordered along the tree before repair, as the slice's are, and on run 33's
  placement (run 36) hold repair after the tree ended with no miss instead of at its
  buffer limit, and the global route read -173.9 ps of setup and -90.0 ps of hold
  against -331.9 and -263.4 ps (runs/closure_third.rst). With that tree, hold
  repair at the top's global route took 1,402 endpoints to -17.7 ps (run 38), and it
  is back in the flow since f78f823. The release commit d5cfa33 predates both.
- Clock slew and port register skew at both levels, and slew at both levels (in
  the slice 17 clock pins, the reset register and 27 pins after run 43's ECO).
- The top's setup (-292.7 ps at SS in run 33; at its global route the top's clock
  arrivals came out up to 258 ps later than the tree built them, because the
  tree's third-level trunk nets run 2 to 4 times their half-perimeter on M4 with
  slews up to 595 ps; -311.8 ps in run 60), its routing, LVS and DRC (851 router
  violations after 11 passes in run 33, from a global route with 124 gcells over;
  142 in run 60, from 65), its port register skew (204.8 ps at SS in run 60), the
  skew between the clocks after routing (112.1 ps at SS in run 33), and the flat
  timing across both levels.
- The descriptor tables in their strips (design review, R10). Fences put every flop
  there (run 25), but the global route then overflowed in the strips (49,757 gcells
  against 229), so the fences are out of the flow and the strips need room.
- The global router drops the clock tree's non-default rules under congestion, one
  root a round, so the flow takes them off; clock nets route without double spacing.
- `signoff run --release`, once both levels pass.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on `rop_write` and
`--only lock,design,bench` on `rop_slice`, the directed runs at the slice's own ports
(`make slice-bench`), takes the slice through global placement with the project's
own placement and floorplan checks, runs `signoff run --early` on the globally
placed slice and on the top's synthesized netlist with the placed slice's views,
and runs the four-state reset simulation. The four groups run side by side, and the top is
synthesized beside the slice's global placement. Once each test had a process of
its own, which cut the testbench's compile from about 11 minutes to under 2,
clean-clone trials took 12 to 13 minutes (runs/ci_time.rst); on the machine of the
release run, trials beside its detailed routes took 15 minutes at d5cfa33 and 20 at
a documents-only commit after d5cfa33, and on the machine of runs 47 to 52 they took
6 minutes at b2a21ac and 8.5 at f737c18.
Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS (with the slice's post-route ECO), `signoff run` on the slice and then the top, and the own checks; the slice's routing, post-route ECO, views and sign-off (8 and 6 threads) run beside the top's synthesis, placement, tree, global route and detailed route (7 threads), which read the slice's views after its clock tree; the top's final report, GDS and sign-off read the routed slice's views and GDS; 5 h 6 min at f8014fe; at b2a21ac (run 47) the slice was signed after 1 h 55 min and the run stopped in the top's global route after 3 h 32 min; not yet run from a clean checkout in the present order |
| `make own-checks` | scan shift simulation at both levels, four-state reset, flat timing with the skew between the clocks, SLVT share, floorplan and channels, withdrawn shape, on the sign-off runs in build/signoff |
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
