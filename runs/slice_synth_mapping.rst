Slice cell count against the mapping
====================================

The 48-entry slice synthesizes to 34,126 cells, against the specification's
estimate of about 25,000. An earlier rough mapping outside the flow had suggested
about 25,800, so we checked whether the flow's mapping settings make the difference.
All three runs are ORFS synthesis of commit d8b19df at the SS corner with LVT, RVT
and SLVT cells, differing only in the settings named.

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Flip-flops
     - Buffers and inverters
     - Area (um2, with 3,140 um2 of macros)
   * - ``SYNTH_ARGS = -noabc`` (the flow's setting)
     - 34,126
     - 7,808
     - 7,038
     - 7,874
   * - ABC with its speed script
     - 33,959
     - 7,808
     - 6,900
     - 7,862
   * - ABC with ``ABC_AREA = 1``
     - 32,734
     - 7,808
     - 7,028
     - 7,697

The mapping moves the count by 4% at most. The flip-flops alone are 7,808, and
about 7,000 buffers and inverters come with every mapping, so the count follows the
RTL: the 48 entries' addresses, masks and age slots, the 178-bit quad carried through
the input queue and four lookup stages, and the two block buffers with the beat
queue. The rough mapping had left the buffers out. We keep the flow's setting, which
placed with 12.6 ps of setup slack (run 4), and list the count as a miss against the
estimate in signoff/pending. Placement timing was not run for the two ABC variants.

Cell counts of the unit after ORFS synthesis, with the flow's settings:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Commit
   * - ``rop_slice`` at 64 combine entries (first synthesis)
     - 40,332
     - ade2b2e
   * - ``rop_slice`` at 48 combine entries
     - 34,126
     - d8b19df
   * - ``rop_write``'s own logic
     - 43,219
     - 1567f29
   * - The unit, four slices and the top
     - 179,723
     - 

The first synthesis at 64 entries set ``COMBINE_ENTRIES`` to 48, the end of the
accepted range nearest to 25,000 cells a slice.
