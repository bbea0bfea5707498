Slice outline from the first full synthesis
===========================================

The first run of the full ``rop_slice`` RTL used the plan's outline of about
150 x 85 um (150.336 x 86.4 um, core 12,734 um2). Synthesis gave far more cells
than the plan's estimate of 25,000 cells and 3,500 um2:

.. code-block:: text

   40332 5.55E+03 cells        (synth_stat.txt, standard cells only)
    8797 2570.0  DFFHQNx1_ASAP7_75t_L
    3114  227.0  BUFx2
     156         ICGx1
   scan_swap: 8797 flops swapped to SDFH, 0 left
   Design area 9473 um^2 74% utilization.      (2_3_floorplan_tapcell)

Flops are almost half of the cell area. Each of the 64 combine entries keeps its
block address, dword mask and age in flops, and each eviction bank keeps its own
order queue, so the cell count follows ``COMBINE_ENTRIES`` closely. The floorplan
stood at 74% of the core before placement had added a single buffer, against the
53% target, so we stopped the run after the floorplan.

The outline is derived from the floorplan's own figures. Placement, the clock tree
and repair add about 12% to the cells, so for 53% on the routed slice the core
must hold (1.12 x cells + 3,248 um2 of macros) / 0.53. The outline is kept on a
multiple of 0.432 um in x and 2.16 um in y, so that the top can place mirrored
copies on its own rows and tracks, with the core 0.54 um inside it. Run 2 placed
the 64-entry RTL in the outline derived from run 1. The RTL then moved to 48
combine entries with shallower close and queue paths, which took the floorplan to
45% of that core, and run 4 derives the outline again from those figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Cells after scan and taps (um2)
     - Outline (um)
     - Core (um2)
     - Floorplan utilisation
   * - 1
     - 64
     - 6,225
     - 150.336 x 86.4
     - 12,734
     - 74%, stopped
   * - 2
     - 64
     - 6,225
     - 185.328 x 105.84
     - 19,302
     - 49%
   * - 4
     - 48
     - 5,369
     - 179.28 x 99.36
     - 17,513
     - 49%

For run 4 that is (1.12 x 5,369 + 3,248) / 0.53 = 17,474 um2. The slice is still
1.4 times the plan's area, and the top grows to 427.68 x 213.84 um with the same
strips and channels. The figure to hold at RTL freeze is the utilisation of the
routed slice, which has not been measured yet.
