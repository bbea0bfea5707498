# Edenite-ROP write unit

SIGNOFF ?= signoff
JOBS ?= 8
CI_OUT = build/signoff/ci

.PHONY: all ci ci-function ci-flow ci-xreset bench model mutant-proofs entry-release slice-bench xreset clean
.PHONY: signoff signoff-level own-checks flat-timing rebank-paths integration-tables drc-gaps drc-gaps-case

all: ci

include flow/flow.mk

# testbench and lock at both levels
bench:
	$(SIGNOFF) run signoff/rop_write.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench/rop_write
	$(SIGNOFF) run signoff/rop_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench/rop_slice

# directed runs at the slice's own ports (the top never lowers fence_req early)
SLICE_BENCH_OUT ?= build/slice_bench

slice-bench:
	tests/slice_bench/run.sh $(SLICE_BENCH_OUT)

# four-state reset simulation in Icarus
xreset:
	tests/xreset/run.sh build/xreset

# metal and via gaps on the whole die of each level's GDS, and the check's own cases
drc-gaps:
	scripts/drc_gaps.sh $(SLICE_RESULTS)/6_final.gds rop_slice build/drc_gaps/rop_slice
	scripts/drc_gaps.sh $(TOP_RESULTS)/6_final.gds rop_write build/drc_gaps/rop_write

drc-gaps-case:
	tests/drc_gaps/run.sh build/drc_gaps_case

# protocol models, outside CI
model:
	$(MAKE) -C model model

# proofs for the mutants that no test can kill, outside CI
mutant-proofs:
	tests/mutants/run.sh age
	tests/mutants/run.sh evict
	tests/mutants/run.sh combine_mask

# The combine buffer's release rule in every run of the testbench, then its bad input,
# which must fail on that rule. CI runs it after the slice's bench, on that group's
# four threads.
ENTRY_RELEASE_OUT ?= build/entry_release

entry-release:
	tests/entry_release/run.sh "" $(ENTRY_RELEASE_OUT)
	! tests/entry_release/run.sh tests/cases/evict_release_open_entry.sed $(ENTRY_RELEASE_OUT)/case > $(ENTRY_RELEASE_OUT)/case.txt
	grep 'releases entry' $(ENTRY_RELEASE_OUT)/case.txt

# Continuous integration: the testbench with its mutants and coverage at the top,
# the slice's testbench, the release check and the directed runs at the slice's
# ports, the slice through global placement with the project's own checks, the early
# sign-off of every level (the slice on its globally placed database, the top on its
# synthesized netlist), the four-state reset run and the gap check's cases. The four
# groups run side by side, on 6 + 4 + 4 + 1 threads of a 15-core machine.
CI_FUNCTION_JOBS ?= 6
CI_SLICE_JOBS ?= 4
CI_FLOW_CORES ?= 4
CI_EARLY_JOBS ?= 4

.PHONY: ci-slice-bench ci-slice-early ci-top
ci:
	$(MAKE) -j 4 ci-function ci-slice-bench ci-flow ci-xreset

ci-function:
	$(SIGNOFF) run signoff/rop_write.toml --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_JOBS) \
	  --out $(CI_OUT)/rop_write

ci-slice-bench:
	$(SIGNOFF) run signoff/rop_slice.toml --only lock,design,bench -j $(CI_SLICE_JOBS) --out $(CI_OUT)/rop_slice
	$(MAKE) entry-release ENTRY_RELEASE_OUT=$(CI_OUT)/entry_release
	$(MAKE) slice-bench SLICE_BENCH_OUT=$(CI_OUT)/slice_bench

# In CI the top's synthesis and its early sign-off take the views of the slice once
# its pins are placed, straight from their own folder, beside the slice's global
# placement. With the slice's Liberty the early sign-off judges the paths into and
# out of the slices. The flow's copy of the views (views_top) is left as it was. The
# slice's two checks and its early sign-off follow the global placement side by side.
CI_SLICE_VIEWS = $(ROP_BUILD)/rop_slice/views_3_2_place_iop

ci-flow:
	$(MAKE) -j 4 ci-check-place ci-check-floorplan ci-slice-early ci-top NUM_CORES=$(CI_FLOW_CORES)

ci-slice-early: ci-place
	$(SIGNOFF) run signoff/rop_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CI_EARLY_JOBS) \
	  --out $(CI_OUT)/rop_slice.early

ci-top: $(SLICE_STAMPS)/views_3_2_place_iop
	$(MAKE) $(TOP_RESULTS)/1_2_yosys.v SLICE_TOP_VIEWS=$(CI_SLICE_VIEWS) ROP_SLICE_VIEWS=$(CI_SLICE_VIEWS)
	$(SIGNOFF) run signoff/rop_write.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_EARLY_JOBS) \
	  -D slice_views=$(CI_SLICE_VIEWS) --out $(CI_OUT)/rop_write.early

ci-xreset: xreset drc-gaps-case

# Sign-off from a clean checkout: both levels to GDS, the sign-off command on the
# slice and then on the top, and the project's own checks. The slice goes through
# its clock tree first, and its views from there let the top's flow run beside the
# slice's: the top's synthesis, placement, clock tree, global route and detailed
# route (7 threads) beside the slice's route, post-route ECO, views (8) and sign-off
# (6). The top's final report and GDS take the routed slice's views and GDS, and so
# does the top's sign-off. Each level's verdict goes to build/signoff/levels.txt and
# each own check's to build/signoff/own_checks.txt. A failed level or check does not
# stop the later ones, and the target fails at the end if any of them failed. The
# hand-off views are written last, from what sign-off read.
SIGNOFF_OUT = build/signoff
LEVELS = $(SIGNOFF_OUT)/levels.txt
OWN_OUT = $(SIGNOFF_OUT)/own
OWN_CHECKS = $(SIGNOFF_OUT)/own_checks.txt
SLICE_SIGNOFF = $(SIGNOFF_OUT)/rop_slice
TOP_SIGNOFF = $(SIGNOFF_OUT)/rop_write
SLICE_REPORTS = $(ROP_BUILD)/rop_slice/reports/asap7/rop_slice/base
TOP_REPORTS = $(ROP_BUILD)/rop_write/reports/asap7/rop_write/base
FLAT_THREADS ?= 4
# Threads of the steps that run side by side, 15 or fewer in all
SLICE_CORES = 8
TOP_CORES = 7
SLICE_SIGNOFF_CORES = 6

signoff:
	mkdir -p build
	rm -f $(LEVELS) $(OWN_CHECKS)
	$(MAKE) slice-tree-views NUM_CORES=$(SLICE_CORES)
	$(MAKE) -j 2 signoff-slice-route signoff-top-route SIGNOFF_RECORD=--record
	$(MAKE) top-gds NUM_CORES=14
	$(MAKE) signoff-level LEVEL=rop_write JOBS=14 SIGNOFF_RECORD=--record
	-$(MAKE) own-checks
	$(MAKE) handoff
	@cat $(LEVELS) $(OWN_CHECKS)
	@! grep -qv '^PASS \|^OPEN ' $(LEVELS)
	@! grep -q '^FAIL ' $(OWN_CHECKS)

# The slice's routing, views and sign-off run beside the top's flow up to its fill.
# Up to there the top reads the slice's tree-stage views (flow/top.mk). The top's
# sign-off reads the slice's verdict.
.PHONY: signoff-slice-route signoff-top-route
signoff-slice-route:
	$(MAKE) slice-final NUM_CORES=$(SLICE_CORES)
	$(MAKE) slice-views NUM_CORES=$(SLICE_CORES)
	$(MAKE) signoff-level LEVEL=rop_slice JOBS=$(SLICE_SIGNOFF_CORES)

signoff-top-route:
	$(MAKE) top-place NUM_CORES=$(TOP_CORES)
	$(MAKE) top-fill NUM_CORES=$(TOP_CORES)

# make signoff writes each level's figures to runs/signoff.csv (--record), so that
# the record rows come from the run that the README names; make signoff-level alone
# leaves them as they are.
SIGNOFF_RECORD ?=

# The level's verdict word (PASS, OPEN, PARTIAL, FAIL, ERROR) leads its line.
signoff-level:
	@mkdir -p $(SIGNOFF_OUT)
	-$(SIGNOFF) run signoff/$(LEVEL).toml -j $(JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(LEVEL) > $(SIGNOFF_OUT)/$(LEVEL).txt 2>&1
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(SIGNOFF_OUT)/$(LEVEL).txt | tail -1); \
	  word=$$(echo "$$verdict" | cut -d' ' -f2); \
	  echo "$${word:-FAIL} $(LEVEL): $${verdict:-no verdict, see $(SIGNOFF_OUT)/$(LEVEL).txt}" | tee -a $(LEVELS)

# An own check passes when its command ends with status 0 and has printed a PASS
# line. Its line quotes the last PASS or FAIL line, or else the last message of the
# check's own. A FAIL verdict that signoff/pending lists under the check's name counts
# as open. A check with no verdict fails.
define own_result
	if echo "$$verdict" | grep -q FAIL && grep -q '^$(1)[[:space:]]' signoff/pending; then result=OPEN; else result=FAIL; fi
endef

define own_check
	@status=0; { $(2); } > $(OWN_OUT)/$(1).log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '\b(PASS|FAIL)\b' $(OWN_OUT)/$(1).log | tail -1); \
	  [ -n "$$verdict" ] || verdict=$$(grep -E '^[a-z_]+: ' $(OWN_OUT)/$(1).log | grep -v '^make' | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q PASS; then result=PASS; else $(own_result); fi; \
	  echo "$$result $(1): $${verdict:-no verdict, status $$status}" | tee -a $(OWN_CHECKS)
endef

# a second verdict, printed as PREFIX: PASS or FAIL, in the log of an earlier check
define own_verdict
	@verdict=$$(grep -E '^$(3): ' $(OWN_OUT)/$(2).log | tail -1); \
	  if echo "$$verdict" | grep -q '^$(3): PASS'; then result=PASS; else $(own_result); fi; \
	  echo "$$result $(1): $${verdict:-no verdict in $(2).log}" | tee -a $(OWN_CHECKS)
endef

# Flat timing reads each level's netlist and parasitics from its sign-off run, which
# writes both from the database that it judged, so the flat figures rest on the same
# extraction as each level's own. The kit's libraries of each corner are taken as
# the flow lists them.
flow_list = $$($(SLICE_ORFS) print-$(1) | sed -n 's/^$(1): //p')
FLAT_TIMING = ROP_FLAT_TOP=$(TOP_SIGNOFF) ROP_FLAT_SLICE=$(SLICE_SIGNOFF) ROP_FLAT_OUT=$(OWN_OUT)/flat_timing \
  ROP_FLAT_LIBS_SS="$(call flow_list,WC_NLDM_LIB_FILES)" ROP_FLAT_LIBS_FF="$(call flow_list,BC_NLDM_LIB_FILES)" \
  ROP_FLAT_MACRO_LIBS="$(call flow_list,ADDITIONAL_LIBS)" sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

own-checks:
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_CHECKS)
	$(call own_check,scan_shift_slice,scripts/scan_shift.sh rop_slice $(SLICE_SIGNOFF)/layout/final.v \
	  $(SLICE_REPORTS)/scan_stitch.rpt $(OWN_OUT)/scan_shift_slice)
	$(call own_check,scan_shift_top,scripts/scan_shift.sh rop_write $(TOP_SIGNOFF)/layout/final.v \
	  $(TOP_REPORTS)/scan_stitch.rpt $(SLICE_SIGNOFF)/layout/final.v $(SLICE_REPORTS)/scan_stitch.rpt \
	  $(OWN_OUT)/scan_shift_top)
	$(call own_check,xreset,FLOW_HOME=$(FLOW_HOME) tests/xreset/run.sh $(OWN_OUT)/xreset)
	$(call own_check,flat_timing_func,ROP_FLAT_MODE=func $(FLAT_TIMING))
	$(call own_verdict,clock_skew,flat_timing_func,clock_skew)
	$(call own_check,flat_timing_shift,ROP_FLAT_MODE=shift $(FLAT_TIMING))
	$(call own_check,vt_share,tclsh scripts/check_vt_share.tcl $(SLICE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v)
	$(call own_check,floorplan_slice,$(SLICE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=6_check_floorplan \
	  ROP_CHECK_ODB=$(SLICE_RESULTS)/6_final.odb)
	$(call own_check,floorplan_top,$(TOP_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=6_check_floorplan \
	  ROP_CHECK_ODB=$(TOP_RESULTS)/6_final.odb)
	$(call own_verdict,floorplan_top_tables,floorplan_top,floorplan_tables)
	$(call own_check,drc_gaps_slice,scripts/drc_gaps.sh $(SLICE_RESULTS)/6_final.gds rop_slice $(OWN_OUT)/drc_gaps_slice)
	$(call own_check,drc_gaps_top,scripts/drc_gaps.sh $(TOP_RESULTS)/6_final.gds rop_write $(OWN_OUT)/drc_gaps_top)
	$(call own_check,withdrawn,tclsh scripts/check_withdrawn.tcl $(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v \
	  $(SLICE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v)
	@! grep -q '^FAIL ' $(OWN_CHECKS)

# flat timing alone, on the sign-off runs already in build/signoff
flat-timing:
	ROP_FLAT_MODE=func $(FLAT_TIMING)
	ROP_FLAT_MODE=shift $(FLAT_TIMING)

# read cycle of the combine macros in the routed slice, from its sign-off run
rebank-paths:
	ROP_REBANK_SLICE=$(SLICE_SIGNOFF) ROP_REBANK_LIBS_SS="$(call flow_list,WC_NLDM_LIB_FILES)" \
	  ROP_REBANK_MACRO_LIBS="$(call flow_list,ADDITIONAL_LIBS)" sta -no_splash -exit scripts/rebank_paths.tcl

# pin and macro tables of doc/integration.rst, from the final databases
integration-tables:
	for level in rop_write rop_slice; do \
	  ROP_TABLES_ODB=$(ROP_BUILD)/$$level/results/asap7/$$level/base/6_final.odb ROP_TABLES_OUT=doc/integration_$$level.inc \
	    openroad -exit -no_splash -threads 1 scripts/integration_tables.tcl || exit 1; \
	done

clean:
	rm -rf build/*
