# rop_write, the top, with four rop_slice copies as a hardened block
ROP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROP_BUILD ?= $(ROP_ROOT)/build

export PLATFORM = asap7
export DESIGN_NAME = rop_write
export DESIGN_NICKNAME = rop_write

# Sources as the design description lists them, and constraints. rop_slice.sv is
# left out, so that the slice's Liberty view is the only definition the top sees.
ROP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROP_ROOT)/designs/rop_write.json)
export VERILOG_FILES = $(addprefix $(ROP_ROOT)/,$(filter-out rtl/rop_slice.sv,$(ROP_SOURCES)))
export SDC_FILE = $(ROP_ROOT)/constraints/rop_write.func.sdc
export ROP_SDC = $(SDC_FILE)
export ROP_FLOW_SCAN_FREE = 1
include $(ROP_BUILD)/macros.mk

# The slice, from the flow's copy of its views: those of the slice after its clock
# tree in make signoff, or of the placed slice. For the synthesis alone, CI points
# ROP_SLICE_VIEWS at the views of the slice with its pins placed. The sign-off reads
# the views of the routed slice.
ROP_KIT_LIBS := $(ADDITIONAL_LIBS)
ROP_SLICE_VIEWS = $(ROP_BUILD)/rop_slice/views_top
export ADDITIONAL_LEFS += $(ROP_SLICE_VIEWS)/rop_slice.lef
export ADDITIONAL_LIBS += $(ROP_SLICE_VIEWS)/rop_slice_slow.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 938

# corners, each with its own view of the slice
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ROP_KIT_LIBS) $(ROP_SLICE_VIEWS)/rop_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ROP_KIT_LIBS) $(ROP_SLICE_VIEWS)/rop_slice_fast.lib

# Floorplan. Slices of 182.304 x 99.36 um in a 2x2 array with 10.8 um channels, a
# 25.92 um west strip, a 32.4 um east strip that also holds the two L2 macros
# (16.72 um wide), and 2.16 um between the slices and the north and south edges.
# Every slice corner then lies on a multiple of 0.432 um in x and 2.16 um in y,
# except that the mirrored south row sits 0.024 um higher, so that its M4 pins are
# on the top's tracks (top_macros.tcl).
export ROP_WEST_STRIP = 25.92
export ROP_CHANNEL = 10.8
export ROP_EDGE_GAP = 2.16
export DIE_AREA = 0 0 433.728 213.84
export CORE_AREA = 1.08 1.08 432.648 212.76
export MACRO_PLACEMENT_TCL = $(ROP_ROOT)/flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(ROP_ROOT)/flow/scripts/top_pins.tcl
export PDN_TCL = $(ROP_ROOT)/flow/scripts/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(ROP_ROOT)/flow/scripts/scan_swap.tcl

# routing layers, M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. The top's own cells fill 44% of the strips and channels. At a target
# density of 0.7 or less, global placement diverged while it pushed cells into the
# narrow channels (HPWL from 0.6 to 14 m), and at 0.78 and 0.86 it converged.
export PLACE_DENSITY = 0.80
# scan chains stitched by location once the first global placement is done
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROP_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ROP_ROOT)/flow/scripts/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(ROP_ROOT)/flow/scripts/place_repair.tcl

# Clock tree. A BUFx12 tree with its wires estimated as in the slice. The tree
# builder takes
# the slices' insertion delay from their Liberty views and clocks each slice's pin
# that much ahead of the top's flops, and it delays the ungated branches to match
# the subtrees behind the clock gates. -no_insertion_delay would stop both.
export ROP_CLOCK_WIRE_RC = 0.0193 0.235
# Without a buffer distance the tree's upper BUFx12 stages each drove about 170 um,
# and global route made two of them three times slower at FF (run 55). With a
# buffer every 60 um the worst register clock came 109 ps late at global route
# against 232 ps (run 56).
export CTS_BUF_DISTANCE = 60
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(ROP_ROOT)/flow/scripts/top_cts.tcl
export POST_CTS_TCL = $(ROP_ROOT)/flow/scripts/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# With the scan chains stitched, a 10 ps hold margin asked for more than 10,800
# hold buffers after the tree and repair stopped (RSZ-0060). The margin is kept
# inside the slices, where flat timing reads hold a few ps worse, and not here.
export HOLD_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(ROP_ROOT)/flow/scripts/top_pre_grt.tcl
# The flow's own repair at global route is left out (in run 14 it ran on from
# -88 ps without an end in sight, runs/top_route_first.rst). Our global route step
# repairs slew and capacitance, then setup and hold, with global-route parasitics:
# without it the routed top broke the slew limit on 1,146 pins (run 20).
export SKIP_INCREMENTAL_REPAIR = 1
export ROP_GRT_REPAIR_DESIGN = 1
export ROP_GRT_REPAIR_TIMING = 1
export ROP_GRT_SETUP_MOVES = 1000
# In run 24 repair_design put repeaters on long nets over the slices, and the
# legaliser, which searches 500 sites and 100 rows by default, found no row for them
# (DPL-0036). The search now reaches the channels from a slice's centre.
export ROP_GRT_DPL_ARGS = -max_displacement {120 60}
# After hold repair at global route (2,140 endpoints, 2 h 15 min) run 47's top
# stopped there on 81 cells with no site in that reach (DPL-0036); a failed
# legalisation runs again with a search over the whole die.
export ROP_GRT_DPL_RETRY_ARGS = -max_displacement {440 220}
# Over 30 extra iterations the global route stayed at 145 to 183 gcells over by
# one track, most of them over the slices (capacity 4) and in the horizontal
# channel, so it stops after 10 and goes on to the detailed router with them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# detailed routing, at most 30 passes, as in the slice
export DETAILED_ROUTE_END_ITERATION = 30

# final report
export PRE_FINAL_REPORT_TCL = $(ROP_ROOT)/flow/scripts/top_final_report.tcl

# GDS. The kit has no layout for the fakeram macros, which stay empty cells.
ROP_SLICE_GDS ?= $(ROP_BUILD)/rop_slice/results/asap7/rop_slice/base/6_final.gds
export ADDITIONAL_GDS += $(ROP_SLICE_GDS)
