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

.PHONY: macros slice-synth slice-place slice-abstract top-synth top-place ci-place withdrawn-check rop-flow-force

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
PLACE_HOOKS = $(addprefix $(ROP_ROOT)/flow/scripts/,place_repair.tcl global_connect.tcl)

# slice
$(ROP_BUILD)/rop_slice/stamps/synth: $(SLICE_RTL_FILES) $(ROP_ROOT)/constraints/rop_slice.func.sdc $(MACRO_LIST) rop-flow-force
	$(call content_stamp,$(ROP_ROOT)/flow/rop_slice/config.mk)

$(ROP_BUILD)/rop_slice/stamps/floorplan: $(SLICE_CONFIG) $(FLOORPLAN_HOOKS) \
  $(addprefix $(ROP_ROOT)/flow/scripts/,slice_macros.tcl slice_pins.tcl slice_pdn.tcl) rop-flow-force
	$(content_stamp)

$(ROP_BUILD)/rop_slice/stamps/place: $(SLICE_CONFIG) $(PLACE_HOOKS) rop-flow-force
	$(content_stamp)

$(SLICE_RESULTS)/1_synth.odb: $(ROP_BUILD)/rop_slice/stamps/synth
	$(SLICE_ORFS) do-yosys-canonicalize
	$(SLICE_ORFS) do-yosys
	$(SLICE_ORFS) do-1_synth
	tclsh $(ROP_ROOT)/scripts/check_withdrawn.tcl $(SLICE_RESULTS)/1_2_yosys.v

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(ROP_BUILD)/rop_slice/stamps/floorplan
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(ROP_BUILD)/rop_slice/stamps/place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io
	$(SLICE_ORFS) do-3_2_place_iop
	$(SLICE_ORFS) do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized
	$(SLICE_ORFS) do-3_5_place_dp
	$(SLICE_ORFS) do-3_place do-3_place.sdc

$(SLICE_VIEWS)/rop_slice.lef: $(SLICE_RESULTS)/3_place.odb $(ROP_ROOT)/flow/scripts/write_abstract.tcl
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ROP_VIEW_CORNER=slow ROP_VIEWS=$(SLICE_VIEWS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ROP_VIEW_CORNER=fast ROP_VIEWS=$(SLICE_VIEWS)

# The floorplan check runs on every call, so that a failed check is never taken
# as done.
slice-synth: $(SLICE_RESULTS)/1_synth.odb

slice-place: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan ROP_CHECK_ODB=$<

slice-abstract: $(SLICE_VIEWS)/rop_slice.lef

# Slice through global placement for CI. The checks read the placed database and
# fail on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, then hold it to the floorplan and scan targets.
ci-place: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=ci_check_place \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=ci_check_floorplan \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb

# top, with the slice as a hardened block from its views
$(ROP_BUILD)/rop_write/stamps/synth: $(TOP_RTL_FILES) $(ROP_ROOT)/constraints/rop_write.func.sdc $(MACRO_LIST) rop-flow-force
	$(call content_stamp,$(ROP_ROOT)/flow/rop_write/config.mk)

$(ROP_BUILD)/rop_write/stamps/floorplan: $(TOP_CONFIG) $(FLOORPLAN_HOOKS) \
  $(addprefix $(ROP_ROOT)/flow/scripts/,top_macros.tcl top_pins.tcl top_pdn.tcl) rop-flow-force
	$(content_stamp)

$(ROP_BUILD)/rop_write/stamps/place: $(TOP_CONFIG) $(PLACE_HOOKS) rop-flow-force
	$(content_stamp)

# Yosys reads the slice's Liberty only to see it as a black box, so new slice views
# need no new top netlist. The database keeps the LEF it was made with, though, so
# it is made again from the same netlist.
$(TOP_RESULTS)/1_2_yosys.v: $(ROP_BUILD)/rop_write/stamps/synth | $(SLICE_VIEWS)/rop_slice.lef
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	tclsh $(ROP_ROOT)/scripts/check_withdrawn.tcl $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_VIEWS)/rop_slice.lef
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(ROP_BUILD)/rop_write/stamps/floorplan
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(ROP_BUILD)/rop_write/stamps/place
	$(TOP_ORFS) do-place

top-synth: $(TOP_RESULTS)/1_synth.odb

top-place: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan ROP_CHECK_ODB=$<

# no netlist of either level may use a withdrawn SRAM shape
withdrawn-check: $(SLICE_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_2_yosys.v
	tclsh $(ROP_ROOT)/scripts/check_withdrawn.tcl $(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v
