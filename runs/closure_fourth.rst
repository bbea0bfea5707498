Closure, fourth round (runs 39 to 42)
=====================================

This round took the release run's slice (run 32) apart by clock group, retimed the
lookup's clock gates, put the post-route ECO into the slice's flow and found
why the ECO and global route misjudged the port registers' hold. Runs 39, 41 and 42
start from run 32's placed slice (``3_place.odb``) and run 40 from its routed one,
all at commit f78f823 plus the changes named here.

The release slice's setup misses
--------------------------------

Sign-off timed run 32 at -111.2 ps of setup at SS on 539 endpoints. Read again with
sign-off's own parasitics (OpenSTA, SS), the misses fall into a few groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
   * - Combine age slots (``u_age.slot``)
     - 240
     - -82.3 ps
   * - Combine entry gates' enables (address and mask)
     - 96
     - -86.7 ps
   * - ``entry_open``, ``entry_busy`` and the other combine state
     - 66
     - -41.8 ps
   * - Eviction block addresses, masks and slots
     - 83
     - -84.0 ps
   * - Lookup stage 4 (gate enable, SRAM inputs, stage-4 flops)
     - 38
     - -111.2 ps

Two causes run through all of them. The first is skew between the gated groups:
after routing the register clock pins arrive between 290 and 443 ps at SS, and the
group means range from 334 to 420 ps. The worst age slot path launches at 396.5 ps
and captures at 295.0 ps, so it pays 100 ps before its logic starts. The second is
the stage-4 clock gate, clocked at 155.5 ps while its 194 flops arrive between 296.0
and 388.4 ps, so its enable, computed from the lookup SRAMs' read data, lost the
depth of a three-level tree below an ICGx1. Setup repair at global route then spent
1,342 of its 1,734 progress rows of run 32 on that one enable at -92.5 ps and left
the rest unrepaired when it reached its cap of 1,000 moves.

Gate retiming for the lookup gates
----------------------------------

flow/scripts/gate_retime.tcl already rebuilt the combine gates' trees with at most
one level and moved the delay above the gate. Runs 39 to 42 extend it to the
lookup's stage-4 and stage-5 gates (run 41 also to the queue's gates), with a setup
cap at global route of 2,000 moves. Run 39 made the gates that drive their 16 flops
themselves ICGx8DC, for the mask gates' clock slew (up to 80 ps at SS in run 32,
against 60 ps at TT). Its global route started setup repair at -366.2 ps and
TNS -141.9 ns and was stopped after 1,800 rows still at -133 to -168 ps, mostly on
the mask gates' enables: the ICGx8DC wants 64 to 70 ps of setup on its enable at SS,
where the ICGx4 and ICGx5 want 39 to 41 ps. Direct gates are ICGx5 since run 41.

Global route also found the queue's input registers 181.8 ps later than the tree
(run 39, median of all register clock pins 42.6 ps, one in ten over 94.2 ps). Below
the queue's gates the tree builder had put three levels of BUFx12 under an ICGx1.

Post-route ECO on the release slice (run 40)
--------------------------------------------

route_eco.tcl ran on run 32's routed slice (6 threads, 55 minutes beside runs 39 and
41). The detailed route of the touched nets went from 8,145 violations after its
first pass to none, without the stop on a pin without access that ended run 28, so
the whole reroute was not needed. The stage now retries such a stop with the named
pin's net taken off too, and routes the whole level again only after six tries.

.. list-table::
   :header-rows: 1

   * - Run 32's slice
     - Before the ECO
     - After the ECO (run 40)
   * - Setup at SS (sign-off)
     - -111.2 ps, 539 endpoints, TNS -24.3 ns
     - -87.7 ps, 430 endpoints, TNS -19.5 ns
   * - Hold (sign-off)
     - -26.3 ps at SS, -24.3 ps at FF
     - -15.6 ps at SS, -14.2 ps at FF (17 endpoints, ``u_queue.input_quad``)
   * - Pins over the slew limit at SS (sign-off)
     - 269, worst 565.1 ps
     - 62, worst 494.1 ps
   * - Routing, LVS, equivalence (sign-off)
     - pass
     - pass
   * - Cells new, resized, moved or removed
     - -
     - 879 (422 hold buffers)

Sign-off's routing check passed on the ECO's database, so extraction in its own
session (runs/closure_second.rst) has kept the routed wires intact. The clocks are
as before (port register skew 66.6 ps at SS, clock slew 186.1 ps at TT).

Stale port budgets
------------------

The ECO read its hold as +6.3 ps after the repair, and sign-off read -15.6 ps on the
same database. The difference is in the SDC. The port budgets are set against the
registers' mean clock arrival, which an SDC computes when it is read; the flow
writes the SDC out with that arrival as a number, so 5_1_grt.sdc still held the tree
stage's. On run 40's database at FF, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - ``in_offset[2]`` to ``u_queue.input_quad[2]``
     - SDC as the flow wrote it
     - SDC read again
   * - Input external delay (min)
     - 211.7 ps
     - 187.3 ps
   * - Hold slack
     - +10.2 ps
     - -14.2 ps

The ECO and its extraction session, and the global route step after its route, now
read constraints/rop_slice.func.sdc again with the clocks they see, as the tree
stage already did. At global route this puts the hold repair of the input registers
on the budgets that sign-off will use, which is where run 32's hold misses came from.
Runs 41 and 42 started their global route before that change, so it has not yet run
in the global route step; their ECO stage has it.

The queue's gates (run 41)
--------------------------

Run 41 retimed the queue's input and entry gates as well, with ICGx5 direct gates
(12 threads). At global route the register clocks came closer to the tree: later by
36.5 ps at the median and by more than 58.5 ps on one pin in ten, and no queue
register among the latest, but the stage-5 flops were 244.8 ps later than the tree.
Setup repair started at -251.9 ps (TNS -93.7 ns, 1,498 endpoints), reached
-106.8 ps and TNS -13.2 ns on a way SRAM's write data by row 1,434, and then fell to
-265.2 ps and TNS -108.1 ns on the combine address gates' enables by row 2,457,
where the run was stopped. What made the repair lose its gains was not found, so
the queue's gates are not retimed in the flow.

The lookup gates alone (run 42)
-------------------------------

Run 42 retimed only the lookup's stage-4 and stage-5 gates, with ICGx5 direct gates,
and went on to the detailed route and the ECO (global route at 3 threads, the rest
at 14). Its global route step ran with the ECO's scripts and settings of
commit 65108bc but without the constraints read again after the route, and without
the slew margin, which came later.

.. list-table::
   :header-rows: 1

   * - Slice at global route
     - Run 32
     - Run 42
   * - Clock arrivals against the tree, median / one pin in ten over
     - not recorded
     - +35.1 / +69.5 ps
   * - Latest register clock against the tree
     - +145.3 ps (queue input registers)
     - +181.8 ps (stage-5 flops)
   * - Setup before repair
     - -349.7 ps, TNS -105.4 ns, 1,657 endpoints
     - -244.0 ps, TNS -134.4 ns, 1,720 endpoints
   * - Setup after repair
     - -113.2 ps, TNS -22.9 ns, 459 endpoints (1,000 moves)
     - -53.4 ps, TNS -0.2 ns, 21 endpoints (2,000 moves, 17 minutes)
   * - Hold repair
     - 519 endpoints, 53 buffers, ended at -2.4 ps (25 minutes)
     - 726 endpoints (worst -98.4 ps into the stage-5 flops), about 2,000
       buffers and 1.8% of area, ended at -39.9 ps (49 minutes)
   * - At the end of the step
     - setup -96.4 ps, TNS -23.3 ns
     - setup -179.9 ps, TNS -5.3 ns
   * - Gcells over
     - 102
     - 94

The hold repair undid much of the setup repair's gain. The stage-5 flops came out
182 ps later than the tree at global route, so every path into them from stage 4
missed hold, and the buffers that repair put there, with the route that followed,
left the worst path from the queue's head register to a stage-4 flop at -179.9 ps:
two of its nets were routed long enough for 316 and 360 ps of slew, and the stage-4
flops are clocked 134 ps before the head register. Why the stage-5 gate's branch is
so late at global route, with its gate, leaf buffers and nets all on the clock
layers, is still open.

The routed slice of run 42 read, before its ECO, -155.4 ps of setup at SS (TNS
-8.5 ns), -38.9 ps of hold and 301 slew and capacitance misses by the ECO's own
extraction. Its clock paths show where the retimed gates lose. The stage-5 gate
drives its 11 leaf buffers, spread over 90 um, through a net of 62.9 fF, and from the
gate's output to a far leaf buffer's output takes 182.4 ps at SS. The stage-4 gate's
net is 50.7 fF, and its leaf buffers come out between 54.8 and 112.5 ps after the
gate. So one level under an ICGx5 serves the combine gates, whose flops lie close
together, but not a gate with 190 flops across the lookup. The worst path, from the
queue's head register (clock at 399.5 ps) to a stage-4 flop behind the near leaf
buffer (262.6 ps), pays 137 ps of skew. A gate of that size needs a buffer at the
centre of its leaf buffers, or the gate itself there.

Run 42's ECO repaired 370 setup endpoints (to -97.8 ps on the stage-4 gate's enable,
TNS -0.5 ns by its own count) and 250 hold endpoints (565 buffers, to +10.0 ps), and
changed 844 cells. Its detailed route then stopped in the first pass on
``u_evict.g_slot[1].slot[170]``'s scan enable pin (``DRT-1231``). The stage looked
for the pin in the error's message, which carries only the code, so it did not
retry with that net and routed the whole slice again on its guides: 80 minutes at
14 threads, and 848 violations at the last pass, where the first detailed route of
the same slice had ended with 2. The stage now reads the pin from the route's own
log. That database was not taken to sign-off.

By the ECO's own extraction, with the constraints read again, the rerouted slice
read setup -96.1 ps at SS (TNS -7.3 ns), hold -29.1 ps and 34 slew and capacitance
misses, against -155.4 ps, -38.9 ps and 301 before the ECO. The run was stopped
there, before its final stage.

Next steps
----------

- A buffer at the centre of each large retimed gate's leaf buffers (stage 4 and
  stage 5), so that the gate's own output net is short, and the gated groups
  balanced against the ungated tree with global-route parasitics before hold repair.
- The first make signoff with the global route step reading the constraints again
  and with the slew margin, neither of which has yet run at global route.
