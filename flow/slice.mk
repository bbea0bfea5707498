# rop_slice: synthesis to GDS and the views for the top
.PHONY: slice-synth slice-place slice-abstract slice-final slice-views ci-place

SLICE_CONFIG_MK = $(ROP_ROOT)/flow/rop_slice/config.mk
SLICE_STAMPS = $(ROP_BUILD)/rop_slice/stamps
SLICE_SCRIPTS = $(ROP_ROOT)/flow/scripts

# A stage stamp holds config.mk only up to the heading of the next stage's section,
# so that a later setting never redoes an earlier stage. The section headings in
# config.mk are therefore part of the stamp rule: "# clock tree", "# routing" and
# "# final report and views", in that order.
define slice_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(ROP_DONT_USE)"; \
	  $(if $(1),sed '/^# $(1)$$/$(comma)$$d',cat) $(SLICE_CONFIG_MK) | sha256sum | sed 's/-$$/config.mk/'; \
	  sha256sum $(sort $(filter-out rop-flow-force $(SLICE_CONFIG_MK),$^)) | sed 's/ .*\// /'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef
comma := ,

# stamps
$(SLICE_STAMPS)/synth: $(SLICE_RTL_FILES) $(ROP_ROOT)/constraints/rop_slice.func.sdc $(MACRO_LIST) rop-flow-force
	$(call content_stamp,$(SLICE_CONFIG_MK))

$(SLICE_STAMPS)/floorplan: $(SLICE_CONFIG) $(FLOORPLAN_HOOKS) \
  $(addprefix $(SLICE_SCRIPTS)/,slice_macros.tcl slice_pins.tcl slice_pdn.tcl) rop-flow-force
	$(call slice_stamp,clock tree)

$(SLICE_STAMPS)/place: $(SLICE_CONFIG) $(PLACE_HOOKS) rop-flow-force
	$(call slice_stamp,clock tree)

$(SLICE_STAMPS)/cts: $(SLICE_CONFIG) $(addprefix $(SLICE_SCRIPTS)/,pre_cts.tcl post_cts.tcl) rop-flow-force
	$(call slice_stamp,routing)

$(SLICE_STAMPS)/route: $(SLICE_CONFIG) $(addprefix $(SLICE_SCRIPTS)/,global_connect.tcl slice_pre_grt.tcl) rop-flow-force
	$(call slice_stamp,final report and views)

$(SLICE_STAMPS)/final: $(SLICE_CONFIG) $(SLICE_SCRIPTS)/slice_final_report.tcl rop-flow-force
	$(call slice_stamp,)

# synthesis and floorplan
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	$(SLICE_ORFS) do-yosys-canonicalize
	$(SLICE_ORFS) do-yosys
	$(SLICE_ORFS) do-1_synth
	tclsh $(ROP_ROOT)/scripts/check_withdrawn.tcl $(SLICE_RESULTS)/1_2_yosys.v

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan
	$(SLICE_ORFS) do-floorplan

# placement
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io
	$(SLICE_ORFS) do-3_2_place_iop
	$(SLICE_ORFS) do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized
	$(SLICE_ORFS) do-3_5_place_dp
	$(SLICE_ORFS) do-3_place do-3_place.sdc

# clock tree
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts
	$(SLICE_ORFS) do-cts

# Routing. Global routing stops on overflow, and its congestion report is printed
# before the detailed route starts.
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route
	$(SLICE_ORFS) do-5_1_grt
	grep -A9 'Final congestion report' $(ROP_BUILD)/rop_slice/logs/asap7/rop_slice/base/5_1_grt.log | tail -10

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report and GDS
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/final
	$(SLICE_ORFS) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

# Views for the top, one corner a session. slice-views writes them from the routed
# slice with its extracted parasitics. slice-abstract writes the LEF and Liberty of
# the placed slice, so that CI and the top can start before the slice is routed.
# Either leaves its files in $(SLICE_VIEWS), so the newer run wins.
SLICE_VIEW_CORNERS = slow typical fast

define slice_views
	@mkdir -p $(SLICE_VIEWS)
	$(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(1)_$(corner) ROP_VIEW_STAGE=$(1) ROP_VIEW_CORNER=$(corner) ROP_VIEWS=$(SLICE_VIEWS)
	)
	touch $@
endef

$(SLICE_STAMPS)/views_3_place: $(SLICE_RESULTS)/3_place.odb $(SLICE_SCRIPTS)/write_abstract.tcl \
  $(ROP_ROOT)/constraints/rop_slice.func.sdc
	$(call slice_views,3_place)

$(SLICE_STAMPS)/views_6_final: $(SLICE_RESULTS)/6_final.odb $(SLICE_SCRIPTS)/write_abstract.tcl \
  $(ROP_ROOT)/constraints/rop_slice.func.sdc
	$(call slice_views,6_final)

# The top needs one of the two view sets before it can start.
$(SLICE_VIEWS)/rop_slice.lef:
	@echo "no slice views yet: run make slice-views (routed) or slice-abstract (placed)"
	@exit 1

# targets
# The floorplan check runs on every call, so that a failed check is never taken
# as done.
slice-synth: $(SLICE_RESULTS)/1_synth.odb

slice-place: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan ROP_CHECK_ODB=$<

slice-final: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds

slice-views: $(SLICE_STAMPS)/views_6_final

slice-abstract: $(SLICE_STAMPS)/views_3_place

# Slice through global placement for CI. The checks read the placed database and
# fail on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, then hold it to the floorplan and scan targets.
ci-place: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=ci_check_place \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=ci_check_floorplan \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb
