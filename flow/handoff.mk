# Hand-off views of both levels, from the sign-off run in the build folder
.PHONY: handoff handoff-check top-views

HANDOFF_OUT ?= build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_SDC ?= $(ROP_ROOT)/constraints
HANDOFF_COMMIT ?= $(shell git -C $(ROP_ROOT) describe --always --dirty --abbrev=7 2>/dev/null)
HANDOFF = tclsh $(ROP_ROOT)/scripts/handoff.tcl -build $(ROP_BUILD) -signoff $(HANDOFF_SIGNOFF) \
  -sdc $(HANDOFF_SDC) -out $(HANDOFF_OUT) -commit "$(HANDOFF_COMMIT)"

# The slice's LEF and Liberty are the ones that slice-views wrote and the top's
# sign-off read. Netlists and SPEF are sign-off's own, and the GDS is the one it
# judged. Nothing here rebuilds a flow step, so a missing or changed input stops
# the target before any view is written.
handoff: handoff-check
	$(MAKE) top-views
	$(HANDOFF) copy

handoff-check:
	$(HANDOFF) check

# Top views from the routed top, one corner a session, each with the routed
# slice's Liberty of its corner. The library lists are quoted so that the flow's
# own make expands the kit's names.
TOP_VIEWS = $(ROP_BUILD)/rop_write/views
TOP_VIEW_LIBS_slow = SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ROP_KIT_LIBS) $(SLICE_VIEWS)/rop_slice_slow.lib'
TOP_VIEW_LIBS_typical = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ROP_KIT_LIBS) $(SLICE_VIEWS)/rop_slice_typical.lib'
TOP_VIEW_LIBS_fast = FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ROP_KIT_LIBS) $(SLICE_VIEWS)/rop_slice_fast.lib'

define top_views
	$(foreach corner,$(SLICE_VIEW_CORNERS),$(TOP_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_6_final_$(corner) ROP_VIEW_STAGE=6_final ROP_VIEW_CORNER=$(corner) ROP_VIEWS=$(TOP_VIEWS) \
	  $(TOP_VIEW_LIBS_$(corner))
	)
endef

top-views:
	@mkdir -p $(TOP_VIEWS)
	$(top_views)
	@for file in rop_write.lef $(foreach corner,$(SLICE_VIEW_CORNERS),rop_write_$(corner).lib); do \
	  test $(TOP_VIEWS)/$$file -nt $(TOP_RESULTS)/6_final.odb || { echo "top-views: $$file not written"; exit 1; }; \
	done
