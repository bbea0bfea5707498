# rop_write: synthesis to GDS, with the slice from its views
.PHONY: top-synth top-place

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

