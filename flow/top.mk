# rop_write: synthesis to GDS, with the slice from its views
.PHONY: top-synth top-place top-cts top-grt top-fill top-route top-final top-gds

# top, with the slice as a hardened block from its views
$(ROP_BUILD)/rop_write/stamps/synth: $(TOP_RTL_FILES) $(ROP_ROOT)/constraints/rop_write.func.sdc $(MACRO_LIST) rop-flow-force
	$(call content_stamp,$(ROP_ROOT)/flow/rop_write/config.mk)

# A stage stamp holds config.mk only up to the heading of the first section that
# the stage does not read, so that a setting of the clock tree or the final report
# never redoes the placement. The headings "# Clock tree", "# global route" and
# "# final report" in config.mk are therefore part of these rules.
TOP_CONFIG_MK = $(ROP_ROOT)/flow/rop_write/config.mk

define top_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(ROP_DONT_USE)"; \
	  $(if $(1),sed '/^# $(1)/$(comma)$$d',cat) $(TOP_CONFIG_MK) | sha256sum | sed 's/-$$/config.mk/'; \
	  sha256sum $(sort $(filter-out rop-flow-force $(TOP_CONFIG_MK),$^)) | sed 's/ .*\// /'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# The slice's views that the top's flow reads (its copy, which changes only with
# new content) count from the floorplan on.
$(ROP_BUILD)/rop_write/stamps/floorplan: $(TOP_CONFIG) $(FLOORPLAN_HOOKS) \
  $(addprefix $(ROP_ROOT)/flow/scripts/,top_macros.tcl top_pins.tcl top_pdn.tcl) \
  $(addprefix $(SLICE_TOP_VIEWS)/,rop_slice.lef rop_slice_slow.lib rop_slice_fast.lib) rop-flow-force
	$(call top_stamp,Clock tree)

$(ROP_BUILD)/rop_write/stamps/place: $(TOP_CONFIG) $(PLACE_HOOKS) rop-flow-force
	$(call top_stamp,Clock tree)

$(ROP_BUILD)/rop_write/stamps/cts: $(TOP_CONFIG) \
  $(addprefix $(ROP_ROOT)/flow/scripts/,top_cts.tcl top_post_cts.tcl post_cts.tcl) \
  $(addprefix $(SLICE_TOP_VIEWS)/,rop_slice.lef rop_slice_slow.lib rop_slice_fast.lib rop_slice_slow.clock) rop-flow-force
	$(call top_stamp,global route)

$(ROP_BUILD)/rop_write/stamps/route: $(TOP_CONFIG) \
  $(addprefix $(ROP_ROOT)/flow/scripts/,top_pre_grt.tcl top_grt.tcl slice_grt.tcl clock_arrivals.tcl) rop-flow-force
	$(call top_stamp,final report)

$(ROP_BUILD)/rop_write/stamps/final: $(TOP_CONFIG) $(ROP_ROOT)/flow/scripts/top_final_report.tcl rop-flow-force
	$(call top_stamp,)

# Yosys reads the slice's Liberty only to see it as a black box, so new slice views
# need no new top netlist. The database keeps the LEF it was made with, though, so
# it is made again from the same netlist.
$(TOP_RESULTS)/1_2_yosys.v: $(ROP_BUILD)/rop_write/stamps/synth | $(SLICE_TOP_VIEWS)/rop_slice.lef
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	tclsh $(ROP_ROOT)/scripts/check_withdrawn.tcl $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_TOP_VIEWS)/rop_slice.lef
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(ROP_BUILD)/rop_write/stamps/floorplan
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(ROP_BUILD)/rop_write/stamps/place
	$(TOP_ORFS) do-place

top-synth: $(TOP_RESULTS)/1_synth.odb

# The floorplan check stops the flow on any failure of its own. The descriptor
# tables' verdict (floorplan_tables) is printed apart and does not stop it.
top-place: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan ROP_CHECK_ODB=$<

# Clock tree to detailed route, on the flow's copy of the slice's views, which
# make signoff fills from the slice after its clock tree, so that the top is routed
# beside the slice's routing. The tree balances the top's registers against the
# slices' insertion delay as those views give it; the routed slice's views gave
# setup and hold at the slice's input pins 41 to 46 ps apart from the tree-stage
# views at the median at SS (run 48). The final report and the GDS take the routed
# slice's views and GDS, which sign-off reads.
TOP_ROUTE_ORFS = $(TOP_ORFS)
TOP_SIGNED_ORFS = $(TOP_ORFS) ROP_SLICE_VIEWS=$(SLICE_VIEWS)
$(addprefix $(SLICE_VIEWS)/,rop_slice.lef rop_slice_slow.lib rop_slice_fast.lib rop_slice_slow.clock): $(SLICE_STAMPS)/views_6_final ;

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(ROP_BUILD)/rop_write/stamps/cts
	$(TOP_ROUTE_ORFS) do-cts

# The global route is the project's own step, as in the slice, so that a small
# overflow goes on to the detailed router.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(ROP_BUILD)/rop_write/stamps/route
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/flow/scripts/top_grt.tcl RUN_LOG_NAME_STEM=5_1_grt
	grep -A12 'Final congestion report' $(ROP_BUILD)/rop_write/logs/asap7/rop_write/base/5_1_grt.log | tail -13

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell

# Post-route ECO on the routed database (route_eco.tcl, with top_eco.tcl and
# top_eco_wires.tcl ahead of the repair). It reads the routed slice's views, which
# sign-off judges, in place of the tree-stage views that the flow ran on.
$(ROP_BUILD)/rop_write/stamps/eco: $(addprefix $(ROP_ROOT)/flow/scripts/,route_eco.tcl eco_droute.tcl eco_extract.tcl top_eco.tcl \
  top_eco_wires.tcl) rop-flow-force
	$(call content_stamp,)

# It runs in two rounds, setup (5_4_eco) and then hold (5_5_eco), as in the slice.
ifeq ($(ROP_ECO),1)
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(ROP_BUILD)/rop_write/stamps/eco $(SLICE_STAMPS)/views_6_final
	$(TOP_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco ROP_ECO_ROUND=setup \
	  ROP_ECO_PRE_TCL=$(ROP_ROOT)/flow/scripts/top_eco.tcl ROP_ECO_REPAIR_TCL=$(ROP_ROOT)/flow/scripts/top_eco_wires.tcl \
	  ROP_SLICE_VIEWS=$(SLICE_VIEWS)

$(TOP_RESULTS)/5_5_eco.odb: $(TOP_RESULTS)/5_4_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_5_eco ROP_ECO_ROUND=hold \
	  ROP_SLICE_VIEWS=$(SLICE_VIEWS)

TOP_ROUTED = 5_5_eco.odb 5_5_eco.sdc 5_5_eco_drc.rpt
else
TOP_ROUTED = 5_3_fillcell.odb 5_1_grt.sdc 5_route_drc.rpt
endif

# The nets of the router's last violations are routed again (route_fix.tcl).
$(ROP_BUILD)/rop_write/stamps/fix: $(addprefix $(ROP_ROOT)/flow/scripts/,route_fix.tcl route_fix_droute.tcl) rop-flow-force
	$(call content_stamp,)

$(TOP_RESULTS)/5_6_fix.odb: $(TOP_RESULTS)/$(word 1,$(TOP_ROUTED)) $(ROP_BUILD)/rop_write/stamps/fix
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_6_fix ROP_FIX_STEM=5_6_fix \
	  ROP_FIX_DB=$(word 1,$(TOP_ROUTED)) ROP_FIX_SDC=$(word 2,$(TOP_ROUTED)) \
	  ROP_FIX_DRC=$(ROP_BUILD)/rop_write/reports/asap7/rop_write/base/$(word 3,$(TOP_ROUTED))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_6_fix.odb
	cp $(TOP_RESULTS)/5_6_fix.odb $@
	cp $(TOP_RESULTS)/5_6_fix.sdc $(TOP_RESULTS)/5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(ROP_BUILD)/rop_write/stamps/final \
  $(addprefix $(SLICE_VIEWS)/,rop_slice.lef rop_slice_slow.lib rop_slice_fast.lib)
	$(TOP_SIGNED_ORFS) do-final

# The merge takes the routed slice's GDS, and fails on any other cell without a
# layout than the fakeram macros.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
	$(TOP_SIGNED_ORFS) do-gds

top-cts: $(TOP_RESULTS)/4_cts.odb

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-fill: $(TOP_RESULTS)/5_3_fillcell.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.odb

top-gds: $(TOP_RESULTS)/6_final.gds
