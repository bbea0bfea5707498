# Physical flow of rop_slice and rop_write through placement, on ORFS
ROP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ROP_BUILD ?= $(ROP_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin.
ROP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ROP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) ROP_BUILD=$(ROP_BUILD) DONT_USE_CELLS="$(ROP_DONT_USE)"
SLICE_ORFS = $(ROP_ORFS) DESIGN_CONFIG=$(ROP_ROOT)/flow/rop_slice/config.mk WORK_HOME=$(ROP_BUILD)/rop_slice
TOP_ORFS = $(ROP_ORFS) DESIGN_CONFIG=$(ROP_ROOT)/flow/rop_write/config.mk WORK_HOME=$(ROP_BUILD)/rop_write
SLICE_RESULTS = $(ROP_BUILD)/rop_slice/results/asap7/rop_slice/base
TOP_RESULTS = $(ROP_BUILD)/rop_write/results/asap7/rop_write/base
SLICE_VIEWS = $(ROP_BUILD)/rop_slice/views
MACRO_LIST = $(ROP_BUILD)/macros.mk
CHECK_FLOORPLAN = $(ROP_ROOT)/scripts/check_floorplan.tcl

# Post-route ECO (route_eco.tcl), a setup round and then a hold round, each
# repairing with extracted parasitics and routing the touched nets again. It runs
# only when asked for, with SLICE_ECO=1 on the slice and ROP_ECO=1 at the top: on
# run 75's slice its detailed route stopped three times on DRT-1231 (a pin without
# access point; route_eco.tcl releases one such pin a session) and stood at 515
# violations after 10 passes, and at the top it takes hours (run 74: 81,452
# violations after the first pass of its setup round, 47 minutes on 14 threads).
# Without it the slice routes clean (run 75: no violation after stage 5_6_fix).
SLICE_ECO ?= 0
ROP_ECO ?= 0

.PHONY: macros withdrawn-check rop-flow-force

# A stamp holds the sha256 of a stage's inputs and is rewritten only when that
# changes, so a stage is redone on new content and never on a new date alone. For
# synthesis only the synthesis settings of the level's config.mk count, given as
# the first argument.
ROP_SYNTH_SETTINGS = ^export (PLATFORM|DESIGN_NAME|VERILOG_FILES|SDC_FILE|ROP_FLOW_SCAN_FREE|SYNTH_[A-Z_]*|CORNER|ASAP7_USE_VT|ADDER_MAP_FILE|ABC_[A-Z_]*|ADDITIONAL_LIBS) 

define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(ROP_DONT_USE)"; $(if $(1),grep -E '$(ROP_SYNTH_SETTINGS)' $(1);) sha256sum $(sort $(filter-out rop-flow-force,$^)) | sed 's/ .*\// /'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

rop-flow-force:

# macro list
macros: $(MACRO_LIST)

$(MACRO_LIST): rop-flow-force
	tclsh $(ROP_ROOT)/scripts/macro_list.tcl $(FLOW_HOME)/platforms/asap7 $@

# inputs of each stage, the sources as each level's design description lists them
rop_sources = $(addprefix $(ROP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROP_ROOT)/designs/$(1).json))
SLICE_RTL_FILES := $(call rop_sources,rop_slice)
TOP_RTL_FILES := $(filter-out %/rop_slice.sv,$(call rop_sources,rop_write))
SLICE_CONFIG = $(ROP_ROOT)/flow/rop_slice/config.mk $(ROP_ROOT)/constraints/rop_slice.func.sdc
TOP_CONFIG = $(ROP_ROOT)/flow/rop_write/config.mk $(ROP_ROOT)/constraints/rop_write.func.sdc
FLOORPLAN_HOOKS = $(addprefix $(ROP_ROOT)/flow/scripts/,scan_swap.tcl)
PLACE_HOOKS = $(addprefix $(ROP_ROOT)/flow/scripts/,scan_stitch.tcl place_repair.tcl global_connect.tcl)

# no netlist of either level may use a withdrawn SRAM shape
withdrawn-check: $(SLICE_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v
	tclsh $(ROP_ROOT)/scripts/check_withdrawn.tcl $(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v

include $(ROP_ROOT)/flow/slice.mk
include $(ROP_ROOT)/flow/top.mk
include $(ROP_ROOT)/flow/handoff.mk
