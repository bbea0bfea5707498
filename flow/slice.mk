# rop_slice: synthesis to views for the top
.PHONY: slice-synth slice-place slice-abstract ci-place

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

