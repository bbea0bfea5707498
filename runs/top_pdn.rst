Top power grid sized from the drop of each segment
==================================================

Sign-off's ir check on the routed top of run 20 failed at four times the limit,
while the slices alone dropped 0.89% of their 1%:

.. code-block:: text

   FAIL  ir   drop/VDD  8.6429 % (at most 2), 60.5 mV at u_slice3 (310.356, 51.864)
              drop/VSS  8.018 % (at most 2), 56.1 mV at u_slice1 (117.06, 51.866)
   Worstcase IR drop: 6.05e-02 V   Average IR drop: 1.46e-02 V

The worst point in both nets is a slice's own node, on its middle row. The solver's
current file shows why. Each of the 34 M5 straps of a slice sinks its share at its
middle (for example 1.351 mA from below and 1.664 mA from above at x = 221.256 um,
y = 51.864 um), and the nearest M6 crossings were 4.1 and 6.7 um away. The rest of
the drop lay in M6, M7 and M9, which were thin for 80.7 mA a rail over a slice
(plan, section "Power grid").

Cause and fix
-------------

We rebuilt the top's grid with pdngen on a copy of run 20's routed database and
estimated the drop with OpenROAD's analyze_power_grid, using sign-off's sheet and cut
resistances, its instance power and its 120 bump points a rail. On the unchanged
grid the estimate gives sign-off's figures exactly (8.64% and 8.02%). Feeding the net
over every strap of one layer in turn splits the drop by segment. The plan's power
grid section gives that table and the strap sizes. In short, the new grid crosses
each slice's middle row with two M6 pairs, puts M7 pairs over the slice's M5 pairs
at 5.4 um, puts an M8 pair within 0.07 um of each middle row, and makes M8 and M9
2.0 um wide at 5.5 and 10.8 um.

The steps that decided the grid, all on run 20's routed top, worst instance:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 20
     - 8.64%, ``u_slice3``
     - 8.02%, ``u_slice1``
   * - M6 and M7 in the slices' macro grid, M8 and M9 as before
     - 6.46%, L2 macro
     - 4.41%, ``u_slice3``
   * - M6, M7 and M8 in the slices' grid, M8 and M9 2.0 um wide
     - 24.42%, east strip cell
     - 5.33%, channel cell
   * - Only M7 in the slices' grid, M6 pairs across the middle rows, core M8 pairs on
       the middle rows (11 um)
     - 2.50%, L2 macro
     - 1.90%, channel cell
   * - M8 at 5.5 um
     - 1.76%, L2 macro
     - 1.57%, west strip cell
   * - As above with M7 over the slices at 10.8 um
     - 1.88%, ``u_slice0``
     - 1.88%, ``u_slice1``
   * - M8 at 5.5 um, an M6 pair along the horizontal channel and two M5 pairs in the
       vertical channel
     - 1.71%, L2 macro
     - 1.57%, west strip cell
   * - M8 at 5.5 um, M5 as in run 20 and no channel pair (the flow's script now)
     - 1.72%, L2 macro
     - 1.59%, clock buffer in the vertical channel

The second and third rows showed a trap of pdngen. A layer drawn in a macro grid is
cut from the core grid over the macro, so M6 and M8 drawn there left the east strip
joined to the rest only through the horizontal channel, and its cells dropped up to
171 mV. The slices' grid now draws M7 only.

The last two grids were also judged by a global route of run 20's database after
the clock tree, with the grid replaced and the flow's own global route step (3
threads, 742 s of pin access and 536 s of routing for the first). The channel
straps of the first cost more than they gave, so they were left out:

.. code-block:: text

   gcells over     M2   M3   M4   M5   M6   M7   total
   run 20's grid   10    5   21    2   57    5     100
   channel straps  17    3   20   17   56   11     124
   flow's script    7    2   19   10   26    7      71

The top's floorplan was then made with the new script from run 20's synthesis, in a
build folder of its own with 4 threads:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core
   [INFO PDN-0001] Inserting grid: slices - u_slice0 ... u_slice3
   [INFO PDN-0001] Inserting grid: srams - u_l2.u_line_high.u_macro, u_l2.u_line_low.u_macro
   Design area 80890 um^2 89% utilization.

Its grid step ran in 14 s with no warning from pdngen.

Sign-off
--------

``signoff run signoff/rop_write.toml --only ir`` was run on run 20's routed top with
the grid of the flow's script, in a build folder of its own (``-D build``) and with
its own ``--out``:

.. code-block:: text

   pass drop/VDD  1.6453 % (at most 2), 11.5 mV at u_l2.u_line_high.u_macro (424.268, 129.168)
   pass drop/VSS  1.513 % (at most 2), 10.6 mV at clkbuf_3_6_0_core_clk_regs (217.404, 48.06)
   fail pending/* nothing fails under the pending row rop_write:ir: remove the row
   Total power      : 2.65e-01 W

The slices read 1.30% on VDD and 1.34% on VSS. The pending row stays until a top
routed with this grid passes, because run 20 itself still fails. A first run of the
same command took each slice at 0 W without a note, since the slice's sign-off
report was not under the checkout's build/signoff. Its total power was 38.6 mW and
its figures are not used.

Not run
-------

No layout has been placed, routed or fully signed off with this grid. The figures
above come from run 20's routed top with the grid replaced, so the signal wires of
run 20 still sit under the new straps. The DRC deck has not seen the wider M8 and M9
straps (2.0 um, the deck's largest width) nor the new V6 and V7 arrays, whose cut
pitches are those that passed in run 20. Current density is not judged.
