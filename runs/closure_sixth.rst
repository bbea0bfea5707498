Closure, sixth round (runs 47 to 52)
====================================

The build folder of runs 32 to 46 was lost with the machine that held it, so this
round started from an empty build folder. Run 46's post-route ECO had been routing
when the last record was written; its final stage and sign-off never ran, and its
figures end with that record (runs/closure_fifth.rst).

Run 47 is ``make signoff`` of commit b2a21ac on a clean clone in a build folder that
started empty. Runs 48 and 49 take the slice and the top from synthesis with the
clock gate enables that run 47's reports named (commit below), run 50 repeats
run 47's slice ECO without its clock edits, on the same routed database, and runs 51
and 52 repeat run 48's ECO with a route that reroutes the nets named in its
violations (51) and with a cap on the port registers moved to one clock leaf (52).

Run 47: make signoff of b2a21ac
-------------------------------

On this machine the slice went from synthesis to its tree-stage views in 16 minutes
(8 threads), its global route took 22 minutes, its detailed route 25 and its
post-route ECO 33, so the slice was signed 2 hours after the start. The slice's
global route repeated run 46's to the picosecond (setup after repair -79.5 ps,
TNS -20.3 ns; -79.7 ps at the end of the step), as it should with the same commit
and thread count.

.. list-table:: Slice, run 47 (sign-off of the final database unless named)
   :header-rows: 1

   * - Item
     - Figure
   * - Routed, before the ECO (the ECO's own extraction)
     - setup -96.0 ps at SS, TNS -30.4 ns; hold +2.1 ps
   * - ECO clock edits
     - 25 leaves split (29 driver copies), 101 gates clocked later with 244
       buffers, 44 port registers moved to earlier leaves; the four lookup SRAMs
       miss on both sides (read data -33.0 to -58.7 ps, inputs -14.0 to -70.1 ps)
       and keep their clocks
   * - ECO repair, by its own estimate
     - setup -2.3 ps (1 endpoint), 297 hold buffers; the route ended with no
       violation
   * - Setup at SS (sign-off)
     - -131.0 ps, 905 endpoints, TNS -42.7 ns, worst
       ``u_combine.background_entry[0]`` to ``u_combine.g_entry[0].u_mask_gate``
       ENA; met at TT and FF
   * - Hold
     - -21.5 ps at FF (13 endpoints, ``u_lookup.stage4_tile[15]`` into a lookup
       way SRAM's write data), -8.0 ps at TT (one scan link)
   * - Clocks
     - clock slew 203.8 ps at TT on 46 pins (``u_lookup.ev_fill_error``); port
       register skew 60.5 ps at SS on 74 of 1,391 registers
       (``u_lookup.stage4_data[25]`` 60 ps ahead of the mean), 48.5 ps at TT, 50.6 ps
       at FF
   * - Slew and capacitance
     - pass at every corner (the pending row had nothing left to cover)
   * - IR drop, static
     - VSS 1.08% (limit 1%) at ``sram_clock_buffer_3`` and
       ``clkbuf_leaf_11_core_clk``, both at the end of a row beside a macro
       (148.9, 49.1 um); VDD passes
   * - Routing, LVS, DRC, equivalence, bench, coverage, mutants, gate-level
       simulation, power (58.1 mW)
     - pass

The worst setup path is the allocation decision itself: from the room-close entry
register through the target vector, the 48-way OR of the targets' masks and the
conflict test into the mask gate's enable, 810 ps after the flop's output, to a gate that is
clocked 91 ps ahead of the launching flop. The ECO made setup worse, not better
(-96.0 ps routed to -131.0 ps signed), while it cleared every slew miss.

The top's flow (10 threads) ran beside the slice from the slice's tree-stage views.
Its global route ended with 63 gcells over, and the clock arrivals there came out
later than the tree had built them by 101.4 ps at the median and 133.3 ps or more
at one pin in ten, up to +186.9 ps at ``u_l2.g_slice[3].answer_data_q``. Setup
repair took the top from -303.2 ps (486 endpoints) to -374.8 ps, TNS -16.0 ns
(360 endpoints), on ``u_l2.g_slice[1].u_rsp_gate`` ENA, the L2's tag compare on the
macros' read data as the answer gate's enable, in 18 minutes. Hold repair, back in
the top's global route since f78f823, started on 2,140 endpoints (worst -102.7 ps,
TNS -44.3 ns) and ended after 2 hours 15 minutes at -37.7 ps, TNS -0.3 ns. The
legalisation after it then failed on 81 cells, hold buffers among them, that found
no site within the 120 by 60 um search (``DPL-0036``), and ``make signoff`` stopped
there, 3 hours 32 minutes after the start. Run 47 therefore has no routed top, no
top sign-off and no own checks. The global route step now legalises a second time
with a search over the whole die when the first fails (``ROP_GRT_DPL_RETRY_ARGS``
in the top's configuration); that retry has not yet run.

Runs 48 and 49: gate enables from registers
-------------------------------------------

Run 47's worst slice paths were the allocation decision (match, conflict test,
allocate) reaching the combine entries' clock gates, and the top's was the L2's tag
compare reaching its answer gate. From commit 72b4506 those gates open on conditions
that registers decide, and the decision selects the registers' new values (the
plan, sections "Write-combine buffer and eviction" and "L2"): the bank's ready free
entry loads every valid quad's address fields, since nothing reads a free entry's
fields before an allocation writes them all; the mask gate opens for the ready entry
and for each target of a quad that is not written through, and the conflict test
selects the mask; the age slots' gate opens when an append can come. New assertions
hold that an allocation always finds the ready entry and that the ready entry is
never busy; with the second negated the slice's bench fails (backpressure, seed 2).
Sign-off's bench passes at both levels with latencies 8 and 8, the top's coverage
and mutant draw pass, and the age order's mutant proof passes with its miter given
the new input. The top's control draw has a new survivor, 107 (``stage6_valid`` stuck
at 1 in the mask gate's enable, runs/mutant_survivors.rst).

Run 48 took the slice from synthesis with that RTL (6 threads) and run 49 the top to
its global route (4 threads, from run 48's tree-stage views).

.. list-table:: Slice
   :header-rows: 1

   * - Item
     - Run 47
     - Run 48
   * - Global route, clock arrivals against the tree, median / one pin in ten over
     - +33.1 / +44.0 ps
     - +22.0 / +45.1 ps
   * - Setup before repair
     - -230.6 ps, TNS -120.1 ns (1,705 endpoints)
     - -197.0 ps, TNS -173.0 ns (1,893 endpoints)
   * - Setup after repair
     - -79.5 ps, TNS -20.3 ns (a combine address gate's enable)
     - -52.0 ps, TNS -7.3 ns (``u_lookup.u_translation.lru[167]``)
   * - Hold repair
     - 601 endpoints from -67.3 ps, ended at -6.1 ps
     - 727 endpoints from -95.8 ps, ended at +2.3 ps
   * - End of the step
     - -79.7 ps, TNS -22.4 ns, no gcell over
     - -169.1 ps, TNS -89.1 ns, 10 gcells over by one or two tracks after the
       hold buffers' incremental route
   * - Detailed route
     - no violation (25 minutes)
     - no violation (30 minutes)
   * - Routed, before the ECO
     - -96.0 ps, TNS -30.4 ns
     - -179.3 ps, TNS -93.6 ns
   * - ECO
     - 25 leaves split, 101 gates later, 44 port registers moved; 297 hold
       buffers; route clean
     - 7 leaves split, 54 gates later, 152 port registers moved (145 of them to
       one leaf); 127 hold buffers; one M2 spacing error left at the residency
       lines SRAM (82.4, 58.7 um)
   * - Sign-off setup at SS
     - -131.0 ps, 905 endpoints, TNS -42.7 ns
     - -109.7 ps, 673 endpoints, TNS -19.1 ns, worst ``u_queue.head[1]`` to the
       residency lines SRAM's address
   * - Sign-off hold
     - -21.5 ps at FF (13 endpoints)
     - -88.4 ps at FF (114 endpoints), -44.0 ps at SS, on translation LRU scan
       links
   * - Clock slew at TT; port register skew at SS
     - 203.8 ps on 46 pins; 60.5 ps on 74 registers
     - 270.8 ps on 145 pins; 143.3 ps on 145 registers (``lru[201]``)
   * - Slew at SS
     - pass
     - 27 pins over, worst 370.1 ps at two leaf clock buffers' inputs
   * - IR drop
     - VSS 1.08%
     - pass
   * - Routing
     - pass
     - one violation (the ECO's)

The enables did what they were for: the combine gates left the list of misses, and
sign-off's total setup miss fell from 42.7 to 19.1 ns. The hold, clock and slew
misses of run 48 come from the ECO's port register moves, which put 145 late port
registers, 127 of them translation LRU bits, on one copy of a split leaf; that leaf
came 143 ps after the mean with a slew of 270.8 ps, and the scan links into those
registers missed hold. ``clock_eco.tcl`` now gives each leaf at most four moved
registers (``ROP_ECO_CLOCK_LEAF_ADD``); run 52 is that ECO on run 48's routed
database.

The ECO's one routing violation in run 48 is an M2 spacing error between net
``_27892_`` and the residency lines SRAM's obstruction at x = 82.4 um. Run 51
repeated run 48's ECO with a loop that takes the wires off the nets that the route's
report names and routes again while the count falls. The ECO's route reproduced the
one violation, and after the net was routed again there were two, both between the
same net and the same macro edge (y = 58.6 and 58.7 um). The cause is the pin access
at the macro's edge, not the net's path, so the loop is not in the flow. A keep-out
or a routing blockage along the macro's pin edge is the next step; it has not yet
been tried.

At the top (run 49) the answer gate no longer appears among setup repair's worst
paths at global route. Repair started at -435.7 ps (710 endpoints) on
``u_crossbar.g_slice[3].has_credit`` and ended at -361.0 ps, TNS -16.0 ns (401
endpoints), on the same register, against -374.8 ps and TNS -16.0 ns in run 47; the
clock arrivals came out 57.7 ps later than the tree at the median (101.4 ps in run
47). The run was stopped in its hold repair, so the crossbar path was not read.

Run 50: the slice ECO without its clock edits
---------------------------------------------

Run 50 took run 47's routed slice (``5_3_fillcell.odb``) through the same ECO
with ``ROP_ECO_CLOCK=0`` (4 threads), to tell the clock edits' part from the
repair's. The repair estimated -29.3 ps (93 endpoints, TNS -0.8 ns) with 70 hold
buffers. Its route stopped three times on pins without access (``DRT-1231`` at
``u_evict.g_slot[2].slot[285]`` D and ``u_combine.g_entry[46].mask[5]`` SE among
them); each time the retry of e7350b6 took that net's wires off and routed again,
the first time that path has run. Sign-off then read setup -170.3 ps at SS (777
endpoints, TNS -51.0 ns) from ``fence_req`` to the stage-4 gate's enable, hold
-19.8 ps at FF (2 endpoints), clock slew 155.5 ps on 185 pins, port register skew
64.1 ps, slew within the limit, IR drop 1.08% on VSS as in run 47, and three shorts
to the supplies on M4 and V4 in routing and LVS. Without the clock edits the ECO's
result is worse than with them (-131.0 ps in run 47), and both are worse than the
routed database before the ECO (-96.0 ps): the repair's estimate, made without
parasitics on the nets it changes, is 60 to 140 ps too kind once those nets are
routed. The edits stay on (``ROP_ECO_CLOCK=1``).

Run 52: the ECO with at most four moved registers a leaf
---------------------------------------------------------

Run 52 took run 48's routed slice through the ECO of commit bc81aa2, which moves at
most four late port registers to one clock leaf (8 threads), and sign-off's slack,
clocks, electrical, routing and IR checks on its final database. The ECO moved 96
port registers (76 of them translation LRU bits, four to a leaf) and estimated
-8.8 ps with 248 hold buffers; its route ended with 29 violations, all beside the
residency lines SRAM (x = 82 to 83 um, y = 55 to 57 um, shorts to leaf clock nets and
spacing to the macro's edge), and its own extraction read -133.3 ps.

.. list-table:: Run 48's routed slice after its ECO, by sign-off
   :header-rows: 1

   * - Item
     - Run 48 (all moves to the nearest leaf)
     - Run 52 (at most four a leaf)
   * - Setup at SS
     - -109.7 ps, 673 endpoints, TNS -19.1 ns
     - -130.7 ps, 800 endpoints, TNS -19.9 ns (``fence_req`` to
       ``u_lookup.u_translation.lru[100]``)
   * - Hold at FF
     - -88.4 ps, 114 endpoints
     - -18.2 ps, 14 endpoints
   * - Clock slew at TT
     - 270.8 ps on 145 pins
     - 263.1 ps on 88 pins (``lru[203]``, moved 49.3 um)
   * - Port register skew at SS
     - 143.3 ps on 145 registers
     - 111.8 ps on 55 registers (``lru[117]``, which found no leaf with room)
   * - Slew at SS
     - 27 pins
     - 38 pins (worst 437 ps)
   * - Routing; IR drop
     - 1 violation; pass
     - 29 violations; pass

The cap took hold back to the level of run 47, but the translation LRU registers
were already 124 to 125 ps after the port registers' mean on the routed database,
before any edit, and a register moved up to 50 um from its new leaf gets a clock
slew over 260 ps. The move's reach, not only its count, is too large for these
registers, and their lateness comes from the tree, which this round did not read.

What the round leaves
---------------------

- The top's global route with hold repair has not yet finished a run: run 47 stopped
  on the legalisation after it. The retry with a whole-die search is written and
  has not run.
- The post-route ECO loses setup at sign-off against the routed database it starts
  from (runs 47, 48, 50 and 52), and its route left 29 violations at the residency
  lines SRAM in run 52. Its repair works without parasitics on the nets it
  changes.
- The slice's worst path is now the lookup SRAMs' address from the queue's head
  (run 48), and the SRAMs miss on their read data as well.
- The slice's static drop on VSS is 1.08% at the end of a row beside a macro where a
  SRAM clock buffer and a leaf buffer sit together (runs 47 and 50); runs 48 and 52
  pass.
- The translation LRU registers come out about 125 ps after the port registers'
  mean on run 48's routed slice, before the ECO (runs 48 and 52).
- The top's worst setup path at global route is ``u_crossbar.g_slice[3].has_credit``
  (run 49) and its clocks come out 58 to 101 ps later at the median than the tree
  built them.
