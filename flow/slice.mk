# rop_slice: synthesis to GDS and the views for the top
.PHONY: slice-synth slice-place slice-cts slice-abstract slice-tree-views slice-final slice-views ci-place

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

$(SLICE_STAMPS)/cts: $(SLICE_CONFIG) \
  $(addprefix $(SLICE_SCRIPTS)/,pre_cts.tcl post_cts.tcl gate_retime.tcl scan_reorder.tcl) rop-flow-force
	$(call slice_stamp,routing)

$(SLICE_STAMPS)/route: $(SLICE_CONFIG) $(addprefix $(SLICE_SCRIPTS)/,global_connect.tcl slice_pre_grt.tcl slice_grt.tcl clock_arrivals.tcl clock_eco.tcl) rop-flow-force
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
$(SLICE_RESULTS)/3_2_place_iop.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io
	$(SLICE_ORFS) do-3_2_place_iop

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/3_2_place_iop.odb
	$(SLICE_ORFS) do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized
	$(SLICE_ORFS) do-3_5_place_dp
	$(SLICE_ORFS) do-3_place do-3_place.sdc

# clock tree
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts
	$(SLICE_ORFS) do-cts

# Routing. The global route is the project's own step (slice_grt.tcl), and its
# congestion report is printed before the detailed route starts.
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/slice_grt.tcl RUN_LOG_NAME_STEM=5_1_grt
	grep -A9 'Final congestion report' $(ROP_BUILD)/rop_slice/logs/asap7/rop_slice/base/5_1_grt.log | tail -10

$(SLICE_RESULTS)/5_3_fillcell.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell

# post-route ECO on the routed database (route_eco.tcl)
$(SLICE_STAMPS)/eco: $(addprefix $(SLICE_SCRIPTS)/,route_eco.tcl eco_droute.tcl eco_extract.tcl clock_eco.tcl) rop-flow-force
	$(call content_stamp,)

# It runs in two rounds, setup (5_4_eco) and then hold (5_5_eco), each routed and
# extracted before the next repair (route_eco.tcl).
ifeq ($(SLICE_ECO),1)
$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_STAMPS)/eco
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco ROP_ECO_ROUND=setup

$(SLICE_RESULTS)/5_5_eco.odb: $(SLICE_RESULTS)/5_4_eco.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_5_eco ROP_ECO_ROUND=hold

SLICE_ROUTED = 5_5_eco.odb 5_5_eco.sdc 5_5_eco_drc.rpt
else
SLICE_ROUTED = 5_3_fillcell.odb 5_1_grt.sdc 5_route_drc.rpt
endif

# The nets of the router's last violations are routed again (route_fix.tcl).
$(SLICE_STAMPS)/fix: $(addprefix $(SLICE_SCRIPTS)/,route_fix.tcl route_fix_droute.tcl) rop-flow-force
	$(call content_stamp,)

$(SLICE_RESULTS)/5_6_fix.odb: $(SLICE_RESULTS)/$(word 1,$(SLICE_ROUTED)) $(SLICE_STAMPS)/fix
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/route_fix.tcl RUN_LOG_NAME_STEM=5_6_fix ROP_FIX_STEM=5_6_fix \
	  ROP_FIX_DB=$(word 1,$(SLICE_ROUTED)) ROP_FIX_SDC=$(word 2,$(SLICE_ROUTED)) \
	  ROP_FIX_DRC=$(ROP_BUILD)/rop_slice/reports/asap7/rop_slice/base/$(word 3,$(SLICE_ROUTED))

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_6_fix.odb
	cp $(SLICE_RESULTS)/5_6_fix.odb $@
	cp $(SLICE_RESULTS)/5_6_fix.sdc $(SLICE_RESULTS)/5_route.sdc

# fill, final report and GDS
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/final
	$(SLICE_ORFS) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

# Views, one corner a session. slice-views writes the sign-off views from the routed
# slice with its extracted parasitics, into $(SLICE_VIEWS). The top's flow reads its
# own copy in $(SLICE_TOP_VIEWS): slice-tree-views fills it from the slice after its
# clock tree, so that the top's flow can run beside the slice's routing, and
# slice-abstract from the placed slice. A file is copied there only when its
# content differs, so the top's stages are redone only on new content. The slice's
# views of the routed slice then serve the top's sign-off and the flat timing.
# CI synthesizes the top against the views of the slice once its pins are placed
# (views_3_2_place_iop), which the top's flow never reads.
SLICE_VIEW_CORNERS = slow typical fast
SLICE_TOP_VIEWS = $(ROP_BUILD)/rop_slice/views_top
SLICE_VIEW_FILES = rop_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),rop_slice_$(corner).lib rop_slice_$(corner).clock)

define slice_views
	@mkdir -p $(2)
	$(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(1)_$(corner) ROP_VIEW_STAGE=$(1) ROP_VIEW_CORNER=$(corner) ROP_VIEWS=$(2)
	)
	touch $@
endef

define slice_top_views
	@mkdir -p $(SLICE_TOP_VIEWS)
	@for file in $(SLICE_VIEW_FILES); do \
	  cmp -s $(1)/$$file $(SLICE_TOP_VIEWS)/$$file || { cp $(1)/$$file $(SLICE_TOP_VIEWS)/$$file; echo "views_top: $$file from $(1)"; }; \
	done
endef

# The script and the constraints count by content, as every stage's inputs do, so
# that a new checkout with new file dates writes no view again.
$(SLICE_STAMPS)/view_inputs: $(SLICE_SCRIPTS)/write_abstract.tcl $(ROP_ROOT)/constraints/rop_slice.func.sdc rop-flow-force
	$(call content_stamp,)

$(SLICE_STAMPS)/views_3_2_place_iop: $(SLICE_RESULTS)/3_2_place_iop.odb $(SLICE_STAMPS)/view_inputs
	$(call slice_views,3_2_place_iop,$(ROP_BUILD)/rop_slice/views_3_2_place_iop)

$(SLICE_STAMPS)/views_3_place: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/view_inputs
	$(call slice_views,3_place,$(ROP_BUILD)/rop_slice/views_3_place)

$(SLICE_STAMPS)/views_4_cts: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/view_inputs
	$(call slice_views,4_cts,$(ROP_BUILD)/rop_slice/views_4_cts)

$(SLICE_STAMPS)/views_6_final: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/view_inputs
	$(call slice_views,6_final,$(SLICE_VIEWS))

# The top needs its copy of the views before it can start.
$(SLICE_TOP_VIEWS)/rop_slice.lef:
	@echo "no slice views for the top yet: run make slice-tree-views (clock tree) or slice-abstract (placed)"
	@exit 1

# targets
# The floorplan check runs on every call, so that a failed check is never taken
# as done.
slice-synth: $(SLICE_RESULTS)/1_synth.odb

slice-place: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan ROP_CHECK_ODB=$<

slice-final: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds

slice-cts: $(SLICE_RESULTS)/4_cts.odb

slice-views: $(SLICE_STAMPS)/views_6_final

slice-tree-views: $(SLICE_STAMPS)/views_4_cts
	$(call slice_top_views,$(ROP_BUILD)/rop_slice/views_4_cts)

slice-abstract: $(SLICE_STAMPS)/views_3_place
	$(call slice_top_views,$(ROP_BUILD)/rop_slice/views_3_place)

# Slice through global placement for CI. The checks read the placed database.
# check_place fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, and the floorplan check holds the
# database to the floorplan and scan targets. The two run side by side.
.PHONY: ci-check-place ci-check-floorplan
ci-place: $(SLICE_RESULTS)/3_3_place_gp.odb

ci-check-place: ci-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROP_ROOT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=ci_check_place \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb

ci-check-floorplan: ci-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=ci_check_floorplan \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb
