First clock tree and routing of the slice
=========================================

Run 11 took the placed slice of run 9 (commit d6d017a, scan flops swapped in, chains
not yet stitched) through the clock tree and global routing, and started detailed
routing, in the main build folder with 8 threads. It used the clock-tree and
routing settings that are now in flow/rop_slice/config.mk: a BUFx12 tree with its
wires estimated on M5, the SRAM clock pins taken off the tree before it is built and
hung on the register tree after it, and repair after the SDC is read again.

Clock tree
----------

The tree builder first put the eight SRAMs on a macro tree of their own. Hanging
each SRAM on the nearest leaf buffer's net instead slowed that net and clocked the
translation SRAM at 514 ps, 79 ps of setup lost. Each SRAM now gets a BUFx12 of its
own whose input is moved up the tree to the level nearest its leaf, which lands the
SRAMs between 27 ps early and 32 ps late against the flops beside them.

.. code-block:: text

   cts   +1.9 ps setup, +10.0 ps hold (margin 10 ps), 2,027 hold buffers, +1.7% area
   grt   -21.0 ps setup, TNS -105 ps on 11 endpoints, overflow 0 after 10 extra iterations

Every endpoint that fails after global routing is the enable of a clock gate in the
combine buffer (an entry's mask or address gate). The tree builder puts the gates
on an early branch, clocked at 150 to 170 ps, while their flops see the clock at
310 to 380 ps, so the enable logic loses most of that difference. This is the
limiting path of the slice now, and it is the flow's to fix (the gate's own clock
arrival), not the RTL's, unless the flow cannot move it.

Global and detailed routing
---------------------------

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2        355170   141848   39.94%
   M3        500371   158165   31.61%
   M4        385300   132157   34.30%
   M5        367303    30925    8.42%
   [INFO DRT-0199]   Number of violations = 17076.     (after the first pass, 39 min)
   Viol/Layer   M2: eolKeepOut 4536, Recheck 2610, Short 1642, EOL 890, Metal Spacing 447

The first global route overflowed in 668 gcells before its extra iterations cleared
it, and 60% of them lay at the east end of the row of lookup macros and in the
4.32 um gaps between those macros. Every lookup macro has its pins on its east edge
(about 80 pins on a 256x34, 141 on the 256x64), so each gap carried the pins of the
macro west of it past the back of the next one. Detailed routing needed 39 minutes
for its first pass and ended it with 17,076 violations, most of them on M2 around
the pins. The run was stopped at 60% of the second pass (9,548 violations), so no
routed database, GDS or sign-off came from it.

Fix
---

The gaps between the lookup macros are now 12.96 um, with rows between the halos,
so each gap has three times the vertical tracks and the pins leave into placed
logic. The next run starts from synthesis, with the RTL of the second review of the
plan and the scan chains stitched by location.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
   * - Setup after the tree / after global routing (ps)
     - +1.9 / -21.0
   * - Hold after the tree (ps)
     - +10.0
   * - Global route overflow
     - 0
   * - Detailed route violations after the first pass
     - 17,076
   * - Standard-cell area after global routing (um2)
     - 5,874 (9,123 with macros)

Not run: detailed routing to the end, fill, GDS, the views and the sign-off.
