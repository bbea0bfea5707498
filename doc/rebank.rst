Memory release and rebank
=========================

The memory release withdrew the fakeram_256x128 shape, which held two things in the
first plan: the combine data of each slice and the top's second-level translation
cache (L2). Each slice's combine data now lives in four fakeram7_128x64 macros, and
the L2 in two fakeram_256x64 side by side. Nothing else in the kit changed. This
record says what changed, and for each change the run and the check that show it.

The figures are those of the release run, one ``make signoff`` of commit d5cfa33 on a
clean clone, in which the slice is run 32 and the top run 33 (record "Closure, second
round", section "The release run (runs 32 and 33)", and record "Closure, third
round", section "The release run's top (run 33), continued"). Both levels were
routed and signed in that run, and the unit is not signed off. The slice's sign-off
ends in ``SIGNOFF FAIL``, and so does the top's. The L2's placement and the top's
gate-level latencies below are run 33's, and so is the own check for the withdrawn
shape.

Macro list
----------

The flow never reads the kit's SRAMs directly. At build time scripts/macro_list.tcl
writes ``build/macros.mk`` from the kit's LEF and Liberty folders, and both levels'
flow settings include that file and no other SRAM view. The flow's makefile
(flow/flow.mk) runs the script on every call that reaches either level's synthesis
stamp. The script leaves out every
shape in its withdrawn list (fakeram_256x128 only) and any shape that has a LEF but
no Liberty. It rewrites the file only when its content changes, so a new date alone
never restarts a flow stage.

In the build of runs 32 and 33 the kit has 15 SRAM shapes and the list holds 14:

.. code-block:: text

   # Withdrawn and left out: fakeram_256x128
   ROP_MACROS = fakeram7_128x64 fakeram7_2048x39 fakeram7_256x256 fakeram7_256x32 fakeram7_256x34
     fakeram7_64x21 fakeram7_64x25 fakeram7_64x256 fakeram7_64x28 fakeram_256x64 fakeram_32x46
     fakeram_512x8 fakeram_64x20 fakeram_64x22

The design uses four of them.

Combine buffer
--------------

A slice's combine buffer holds 48 blocks (``COMBINE_ENTRIES``), each of four rows of
128 bits, one quad a row. Entry ``e`` lives in depth bank ``e % 2``, at rows
``4*(e/2)`` to ``4*(e/2)+3``, so each bank has 96 rows of its 128. A bank is two
fakeram7_128x64 side by side, one for dwords 0-1 and one for dwords 2-3 of a row.
The macros are single port with no write mask, so a quad that writes one half
writes that half whole, and the dword-valid masks stay in flops.

The allocator puts a new block in the bank opposite to the last allocation when that
bank has a free entry (rtl/rop_combine.sv). At full rate a slice has one row write
and one row read a clock, and with blocks in alternate banks the eviction reads the
oldest closed block of one bank while quads fill the other. The eviction reads a row
only from a bank that the fill leaves alone in that cycle, into that bank's own block
buffer.

The sustained-rate runs of the testbench show that the two banks keep up. The table
gives the RTL runs of the bench check in the slice's sign-off of run 32
(``test=workload``):

.. list-table::
   :header-rows: 1

   * - Quad order at each slice
     - Quads per 1,000 cycles
     - Blocks per 1,000 cycles
   * - In order
     - 4,000
     - 1,000
   * - Two blocks by pairs of quads (A A B B)
     - 4,000
     - 1,000
   * - Two ports sharing a slice (A B A B)
     - 4,000
     - 1,000

In the routed slice of run 32 the four macros form a 2x2 group east of the slice's
centre, bank 0 on the west and bank 1 mirrored on the east, each bank's two halves
one above the other:

.. list-table::
   :header-rows: 1

   * - Instance
     - x, y (um)
     - Orientation
   * - ``u_data.g_bank[0].g_half[0].u_macro.u_macro``
     - 112.752, 50.208
     - R0
   * - ``u_data.g_bank[0].g_half[1].u_macro.u_macro``
     - 112.752, 27.504
     - R0
   * - ``u_data.g_bank[1].g_half[0].u_macro.u_macro``
     - 129.492, 50.208
     - MY
   * - ``u_data.g_bank[1].g_half[1].u_macro.u_macro``
     - 129.492, 27.504
     - MY

L2
--

The L2 has 256 direct-mapped lines of 128 bits, each holding four tile-table entries
with the line's valid bit and tag in its spare bits. It is two fakeram_256x64 side
by side, the low and high 64 bits of every line, read and written together with one
address. In the routed top of run 33 both stand in the east strip at x = 415.908 um,
``u_l2.u_line_low.u_macro`` at y = 63.84 um and ``u_l2.u_line_high.u_macro`` at
y = 108.0 um, both R0, where run 20 had them as well.

Bank select and read route
--------------------------

The requirement is that the bank select and the read route to the block buffer fit
inside the SRAM read cycle. Each bank's read data goes only to its own bank's block
buffer, so on the read side the bank is selected by which buffer row is clocked, and
the route from a macro's output to its register is wire and the flop's input pin.
The bank select proper sits in front of the macros, where the address of each bank is
the write address when quads write it and the eviction's read address otherwise.

``make rebank-paths`` (scripts/rebank_paths.tcl) times the routed slice from its
sign-off run with OpenSTA, at SS with 5% OCV and the functional SDC, and reports the
worst path from the combine macros' clock pins and the worst path into their inputs.
On run 32 it reproduces sign-off's worst slack of the whole slice, -111.2 ps. The
SRAMs have only a typical view, derated by 10%, so the two figures below are
estimates.

.. list-table:: Combine macro paths of the routed slice at SS (run 32)
   :header-rows: 1

   * - Path
     - Worst slack
     - From, to
   * - Read route, macro clock to the block buffer
     - 465.2 ps
     - ``u_data.g_bank[0].g_half[1]`` macro, ``u_evict.g_bank[0].u_bank.g_row[2].row_data[116]``
   * - Bank select, into the macro address
     - 38.3 ps
     - ``u_evict.g_bank[1].u_bank.free_index[2]``, ``u_data.g_bank[1].g_half[0]`` macro ``addr_in[4]``

The read route, as reported:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
        2    9.7   79.2   34.3   34.3 ^ core_clk (in)
        ...
        1   25.3   37.3   53.6  365.6 ^ sram_clock_buffer_1/Y (BUFx12_ASAP7_75t_L)
                   28.6    3.2  368.8 ^ u_data.g_bank[0].g_half[1].u_macro.u_macro/clk (fakeram7_128x64)
        4   30.5   20.2  239.8  608.6 ^ u_data.g_bank[0].g_half[1].u_macro.u_macro/rd_out[52] (fakeram7_128x64)
                   27.0  122.0  730.6 ^ u_evict.g_bank[0].u_bank.g_row[2].row_data[116]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                730.6   data arrival time
        ...
                   17.9    0.8 1250.6 ^ u_evict.g_bank[0].u_bank.g_row[2].row_data[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -28.0 1222.6   clock uncertainty
                           0.0 1222.6   clock reconvergence pessimism
                         -26.8 1195.8   library setup time
                               1195.8   data required time
   -------------------------------------------------------------------------
                                465.2   slack (MET)

The read itself takes 239.8 ps from the macro's clock (the plan's estimate was
240 ps), and the route 122.0 ps, which is the wire from the macro's pin to the four
row flops that it feeds. The read route is well inside the cycle, and in run 32 the
bank select fits as well. Its worst path starts at the eviction reader's entry index
(``free_index[2]`` of bank 1), passes three gates and nine buffers, one of them a
hold buffer, and meets the typical view's 50 ps setup time at the macro's address
with 38.3 ps to spare at SS. So in run 32 the requirement holds on the read side and
on the address side, both as estimates on the SRAMs' typical-only view. In run 19
the address side had missed by 39.2 ps, on a path from the eviction's row register
(``land_row[1]``).

No withdrawn shape in any netlist
---------------------------------

scripts/check_withdrawn.tcl reads netlists and fails on any instance of a withdrawn
shape, or on a file that it cannot read or that holds no module. It runs after each
level's synthesis in the flow and, among the own checks of ``make signoff``, on the
synthesized and routed netlists of both levels.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
     - Run
   * - ``rop_slice`` synthesized, the flow's check after synthesis
     - ``check_withdrawn: PASS, 1 netlist(s) use released shapes only``
     - 32
   * - ``rop_write`` synthesized, the flow's check after synthesis
     - ``check_withdrawn: PASS, 1 netlist(s) use released shapes only``
     - 33
   * - ``rop_slice`` synthesized and routed, ``rop_write`` synthesized and routed,
       the own check of ``make signoff``
     - ``check_withdrawn: PASS, 4 netlist(s) use released shapes only``
     - 32 and 33
   * - tests/cases/withdrawn_shape.v, one fakeram_256x128 instance
     - ``check_withdrawn: FAIL, 1 instance(s) of a withdrawn shape`` (exit 1)
     - record "The project's own checks on bad inputs"

Latency bounds
--------------

The testbench measures both bounds in ``test=latency`` and reports them as the
figures ``bench_merge_latency_max`` (cycles from the west input register until a hit
quad is merged, bound 11) and ``bench_evict_latency_max`` (cycles from the selection
of an evicted block until its last beat is in the east output register, bound 9).
The run states its conditions: one quad in flight, lookups that hit, both write ports
ready and no other slice sending. It measures 80 merges and 16 evictions.

.. list-table::
   :header-rows: 1

   * - Design under test
     - Merge
     - Evict
     - Run
   * - RTL (the slice's sign-off bench check)
     - 8
     - 8
     - 32
   * - Synthesized and routed slice netlists in the RTL top (gate-level runs from
       three random starts and all ones)
     - 8
     - 8
     - 32
   * - Synthesized and routed top netlists with the slices in RTL (gate-level
       runs from three random starts and all ones)
     - 8
     - 8
     - 33
   * - Bound
     - 11
     - 9
     -

In run 32 the bench check and all 24 gate-level items of the slice passed, and in
run 33 all 24 gate-level items of the top, and every run of ``test=latency`` at
either level measured the same 8 and 8 cycles.
