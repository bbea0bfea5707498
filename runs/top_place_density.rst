Top global placement density
============================

The first run of ``rop_write`` placed the four slices from the views of the placed
slice (185.328 x 105.84 um each) in a die of 439.776 x 226.8 um. Synthesis of the
top's own logic gave 40,442 cells and 5,491 um2, against the plan's 15,000 cells:

.. code-block:: text

   40442 cells, 5490.8 um2, 8945 flops, 3130 buffers, 255 clock gates, SLVT 9.3%
   scan_swap: 8945 flops swapped to SDFH, 0 left
   [INFO GPL-0017] Fixed instances area:        82730.128 um^2
   [INFO GPL-0018] Movable instances area:       6721.860 um^2

The cells fill 44% of the 15,576 um2 left between the slices, in the west and east
strips and the two 10.8 um channels. Global placement without the pins, at the
default target density of 0.6, did not converge. Overflow fell to 0.6 by iteration
500, then the wirelength jumped 25 times while cells were pushed out through the
channels, and overflow stayed near 0.86:

.. code-block:: text

        0 |   0.9912 |  4.826349e+05 |   +0.00% |  4.86e-14 |
      500 |   0.6094 |  1.269683e+07 |   +1.90% |  7.65e-05 |
     2550 |   0.8859 |  1.369602e+07 |   -0.95% |  9.28e+15 |

We stopped the run and tried the same placement on the floorplan database with
other targets:

.. list-table::
   :header-rows: 1

   * - Target density
     - Outcome
   * - 0.60
     - diverged, overflow 0.89 at iteration 2,550
   * - 0.70
     - diverged from iteration 400
   * - 0.70, step coefficients 0.95 to 1.02
     - diverged from iteration 1,000
   * - 0.78
     - converged by iteration 430
   * - 0.86
     - converged by iteration 410

A target of 0.6 asks the placer to spread the cells over 70% of the free area,
which here means the thin channels and the margins beside the slices. The top now
places at 0.80. The strips were left at their planned widths, because the cells
near their pins pack well at that density. If global routing overflows in the
strips, they are the first thing to widen.
