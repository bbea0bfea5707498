CI time: the testbench build and the order of the flow
=======================================================

CI took 44 minutes at c9eec38 and 48 at f8014fe against the aim of 20. Almost all
of it went into compiling the testbench. The sign-off command builds the Verilator
model four times in CI (the top's bench, its coverage, its mutants and the slice's
bench, which is the same top-level testbench), each with ``make -j 4`` at ``-O1``.
Verilator inlines every task into its caller, so the process that selects the test
and calls all twelve became one coroutine of 141,489 lines of C++ in one file:

::

   10682144  Vbench_rop_write_tb__0.cpp
    8595528  Vbench_rop_write_tb__0.o     (compiled in about 11 minutes)

A coroutine cannot be split across files, so that one file set the time of each
build. The runs themselves are short. The workload simulates 5 us and takes 0.5 s,
and no run goes past 15 us, so a shorter workload would have saved nothing and it
is unchanged.

Fix
---

The testbench now calls each test inside ``fork ... join``, which gives every test
a process, and so a coroutine, of its own. The largest file is now 2.4 MB, its
largest function 28,567 lines, and the whole model compiles in 1 min 40 s. We
compared all twelve runs against the logs of the c9eec38 trial, line by line apart
from the simulator's own timing lines, and they print the same text and end at the
same simulated time. The RTL and the testbench's checks are untouched.

.. list-table::
   :header-rows: 1

   * - Figure
     - c9eec38 trial
     - This change
   * - bench figures (quads, blocks, merge and evict latency, drain)
     - 4000, 1000, 8, 8, 190
     - 4000, 1000, 8, 8, 190
   * - coverage, lines / branches
     - 98.59% / 97.79%
     - 98.59% / 97.79%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20, the same survivor (rtl/rop_evict_bank.sv:167)

The flow part changed in three ways.

- The slice stops at global placement, as CI asks, and its early sign-off reads
  ``3_3_place_gp.odb``. Resizing, detailed placement and the second floorplan check
  are gone from CI (about 3 minutes).
- The top's synthesis reads the slice's Liberty only as a black box. CI therefore
  synthesizes it against views written once the slice's pins are placed
  (``3_2_place_iop``), and the top's synthesis and early sign-off run beside the
  slice's global placement. The netlist came out byte for byte the same as in the
  c9eec38 trial, which used the views of the detailed-placed slice. Note that these
  views are not fit for the top's placement (worst slack -24 ns, because the
  high-fanout nets are not buffered yet), so they go to a folder of their own and
  ``make slice-abstract`` still writes its views from ``3_place``.
- The slice's two checks and its early sign-off run side by side, and the slice's
  bench runs beside the top's function checks instead of after them.

The early runs gain from ``-j`` up to about 4, which CI now gives them:

.. list-table::
   :header-rows: 1

   * - Early run
     - ``-j 2``
     - ``-j 4``
     - ``-j 6``
   * - rop_slice, placed database
     - 95 to 117 s
     - 63 s
     - 47 s
   * - rop_write, synthesized netlist
     - 100 s
     - 72 s
     - 71 s

Each level is synthesized once in CI.

Figures
-------

Each phase of the change was timed alone at 6 threads or fewer, while other runs
loaded the machine (load average 8 to 17 on 15 cores). The "before" flow is the old
``ci-flow`` timed the same way on 96f0861, with its 8 threads cut to 6. The "before"
function checks come from the log of the c9eec38 trial, where they ran at ``-j 6``
beside the flow.

.. list-table::
   :header-rows: 1

   * - Phase
     - Before
     - After
     - Threads after
   * - ``rop_write`` lock, design, bench, coverage and mutants
     - 1650 s (bench 700, coverage 762, mutants 1656 from the start)
     - 467 s (bench 144, coverage 152, mutants 465)
     - ``-j 6``
   * - ``rop_slice`` lock, design and bench
     - 709 s, after the top's group
     - 127 s, beside it
     - ``-j 4``
   * - Flow: slice to placement, checks, early runs, top synthesis
     - 795 s
     - 488 and 567 s
     - 3, early ``-j 2``
   * - Four-state reset run
     - 2 s
     - 2 s
     - 1
   * - Whole of CI, clean clone
     - 44 and 48 min
     - 13 min 20 s and 11 min 51 s
     - 6 cores

Clean-clone trials
------------------

The change was applied to clean clones of 96f0861 and then 5d0b318, and
``.ci/run`` ran in each with an empty ``HOME`` under ``taskset -c 0-5``, so that
the whole of CI had 6 cores. Both ended with ``exit 0``, after 800 s and 711 s,
while the load average went from 5 to 16. The second trial's log, with its own
time stamps:

::

   03:16:41 PASS  bench        15 of 15 items passed, 143 s
   03:16:51 PASS  bench        16 of 16 items passed, 153 s
   03:16:56 PASS  coverage     3 of 3 items passed, 157 s
   03:23:08 SIGNOFF PARTIAL rop_write (not signed off): 4 passed; not applicable: placement; ...
   03:23:43 PASS  mutants      2 of 2 items passed, 564 s
   03:25:29 check_place: PASS, 8 macros
   03:26:07 SIGNOFF PARTIAL rop_slice (not signed off): 5 passed; ...
   03:26:08 exit 0

The first line is the slice's bench, then come the top's function checks, the
early run on the top's netlist and the checks and early run on the globally placed
slice. The run started at 03:14:17.

The flow was the longest group (709 s), because the slice's global placement got
only 1.5 cores and took 396 s against 180 to 244 s alone. On 6 cores the groups
wait on each other for processors, not for results.

Later trials
------------

The release check of the combine buffer (``make entry-release``) now follows the
slice's bench in its group, which took 3 minutes in all on a loaded machine. A
clean-clone trial of a329163 on this 15-core machine, with a slice run on 4 other
threads, took 9 min 29 s and ended with exit 0. A clean-clone trial of fa9d91a, on
a new machine of the same kind and beside run 63's top global route on 9 threads,
took 7 min 34 s and ended with exit 0.

From commit 32fb097 the top's early run reads the placed slice's views, and the
slice bench's directed runs follow the release check. A clean-clone trial of
32fb097, beside run 71's slice at global route (8 threads) and probe 72's top tree
(7 threads), took 18 min 1 s and ended with exit 0. Its top mutant draw caught 29
of 30 and 18 of 20 control mutants, and its coverage read 98.4% of lines and 97.8%
of branches.

Clean-clone trials of b0c71a8 and 67df538, which change only the order of
``make signoff``, took 21 min 41 s beside run 71's slice ECO and top global route,
and 16 min beside the slice's ECO route on 8 threads. A trial of 8d5c31c, beside the
top's detailed route on 7 threads, took 15 min 5 s. All three ended with exit 0.
A trial of 7d85bfd, beside the slice's sign-off on 7 threads and the top's final
report, took 20 min 33 s, and a trial of aca1a68, beside the own checks, took
16 min 0 s; both ended with exit 0.

A trial of c86973a, beside the top's post-route ECO in its extraction and repair
(mostly one thread), took 20 min 20 s. A trial of 9cd7e50, run at nice 10 beside
the ECO's detailed route on 14 threads, took 48 min 37 s. Both ended with exit 0;
the second is the slowest trial recorded, and its time is the route's share of the
machine, not CI's own.
A trial of a0f25f2, on a machine with nothing else running, took 16 min 23 s and
ended with exit 0.
A trial of 1b6ec29, which adds the gap check's cases to the reset group, took 8 min
40 s on a new machine beside the top's detailed route (7 threads) and the slice's
sign-off (6 threads), and ended with exit 0.

A trial of 393d94d (``SLICE_ECO`` off by default, stage 5_6_fix's new round rule)
took 11 min 38 s beside the top's sign-off (12 threads), and ended with exit 0.

What was not checked
--------------------

CI is laid out for 15 cores (6 + 4 + 4 + 1 threads), but both clean-clone trials
ran confined to 6 cores, so the time on a free machine was not measured. The sign-off
command compiles each model with ``make -j 4`` whatever its own ``-j``, so the
groups' shares are nominal while two models build at once. The top's early run
reads the Liberty of the placed slice, whose port timing differs from the routed
slice's that the whole run reads.
The gate-level simulation of ``make signoff`` runs the same testbench, and it was
not run again with the tests in processes of their own.
