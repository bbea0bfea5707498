# rop_slice, hardened once and placed four times in rop_write
ROP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROP_BUILD ?= $(ROP_ROOT)/build

export PLATFORM = asap7
export DESIGN_NAME = rop_slice
export DESIGN_NICKNAME = rop_slice

# sources as the design description lists them, and constraints
ROP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROP_ROOT)/designs/rop_slice.json)
export VERILOG_FILES = $(addprefix $(ROP_ROOT)/,$(ROP_SOURCES))
export SDC_FILE = $(ROP_ROOT)/constraints/rop_slice.func.sdc
export ROP_SDC = $(SDC_FILE)
export ROP_FLOW_SCAN_FREE = 1
include $(ROP_BUILD)/macros.mk

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 938

# corners, with the macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan. The outline is a multiple of 0.432 um (site and M5 track) in x and of
# 2.16 um (row and M4 track) in y, so that the top can place mirrored copies on its
# own rows and tracks, with the core 0.54 um inside. It is derived from the routed
# slice of the frozen RTL (run 15: 53.9% on a 178.2 x 98.28 um core), widened by
# 3.024 um (seven M5 pitches) for the specification's 53% (the plan, "Sizes and
# margins", slice outline): 182.304 x 99.36 um, core 181.224 x 98.28 = 17,811 um2.
export DIE_AREA = 0 0 182.304 99.36
export CORE_AREA = 0.54 0.54 181.764 98.82
export MACRO_PLACEMENT_TCL = $(ROP_ROOT)/flow/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(ROP_ROOT)/flow/scripts/slice_pins.tcl
export PDN_TCL = $(ROP_ROOT)/flow/scripts/slice_pdn.tcl
export POST_FLOORPLAN_TCL = $(ROP_ROOT)/flow/scripts/scan_swap.tcl

# routing layers: the top keeps M6 and up for its own wiring over the slices
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.60
# scan chains stitched by location once the first global placement is done
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROP_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ROP_ROOT)/flow/scripts/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(ROP_ROOT)/flow/scripts/place_repair.tcl

# clock tree
# A BUFx12 tree, and the SRAM clock pins hung on the register tree after it is
# built. Repair waits for the constraints of the built tree. Hold inside a block
# reads a few ps worse in flat timing than alone, so the slice keeps 10 ps of hold
# margin.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clock wires in kohm and fF a micron. Global route puts the leaf nets on M2 to M5
# as signals (the clock layer range binds only nets without register sinks), and
# with M5's own values (0.0193, 0.172) the routed clocks came 22 ps late at the
# median and up to 143 ps. M5's resistance with 0.235 fF/um put the median within
# 5 ps at both levels (doc/plan.rst, Clock trees).
export ROP_CLOCK_WIRE_RC = 0.0193 0.235
export PRE_CTS_TCL = $(ROP_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROP_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ROP_ROOT)/flow/scripts/slice_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROP_ROOT)/flow/scripts/global_connect.tcl
# The flow's own repair at global route is left out: each of its incremental routes
# runs without -allow_congestion and stops on the overflow that the first route
# leaves to the detailed router. Our global route step (slice_grt.tcl) repairs slew
# and capacitance, then setup and hold, with global-route parasitics, since the
# placement estimate had the routed lookup stage about 600 ps too fast (run 19).
export SKIP_INCREMENTAL_REPAIR = 1
export ROP_GRT_REPAIR_DESIGN = 1
export ROP_GRT_REPAIR_TIMING = 1
export ROP_GRT_SETUP_MOVES = 2000
# Slew is repaired to 256 ps, a fifth under the limit, at global route and in the ECO.
# Repaired to the limit itself, the ECO left sign-off 62 pins over at SS, against 269
# before it, since nets routed again came out longer than estimated (run 40).
export SLEW_MARGIN = 20
# The post-route ECO splits clock leaves over the clock slew target, clocks gates
# with late enables later and moves late port registers (clock_eco.tcl), before its
# repairs. Global route has the same step but leaves it off: made inside its
# incremental route, the next repair stopped on EST-0104 (inconsistent parasitics
# state), and made before it, the router crashed in addDirtyNet while the new cells
# were legalised (signal 11, run 45).
export ROP_GRT_CLOCK = 0
export ROP_ECO_CLOCK = 1
# A small overflow is left to the detailed router, so the global route goes on to
# it (see slice_grt.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing stops after 30 passes, whatever is left. Stopped after ten, the
# router left spacing and short faults that it was still clearing (the top went
# from 330 to 144 in its tenth pass in run 71), and only the first passes are long.
export DETAILED_ROUTE_END_ITERATION = 30

# final report and views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export POST_FINAL_REPORT_TCL = $(ROP_ROOT)/flow/scripts/slice_final_report.tcl
