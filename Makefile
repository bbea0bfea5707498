# Edenite-ROP write unit

SIGNOFF ?= signoff
JOBS ?= 8
CI_OUT = build/signoff/ci

.PHONY: all ci ci-function ci-flow ci-xreset bench model xreset clean

all: ci

include flow/flow.mk

# testbench and lock at both levels
bench:
	$(SIGNOFF) run signoff/rop_write.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench/rop_write
	$(SIGNOFF) run signoff/rop_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench/rop_slice

# four-state reset simulation in Icarus
xreset:
	tests/xreset/run.sh build/xreset

# protocol models, outside CI
model:
	$(MAKE) -C model model

# Continuous integration: the testbench with its mutants at both levels, the slice
# through placement with the project's own checks, the early sign-off of every
# level (the slice on its placed database, the top on its synthesized netlist) and
# the four-state reset run. The three groups run side by side on 8 + 6 + 1 cores.
ci:
	$(MAKE) -j 3 ci-function ci-flow ci-xreset

ci-function:
	$(SIGNOFF) run signoff/rop_write.toml --only lock,design,bench,mutants -j 6 --out $(CI_OUT)/rop_write
	$(SIGNOFF) run signoff/rop_slice.toml --only lock,design,bench -j 6 --out $(CI_OUT)/rop_slice

ci-flow:
	$(MAKE) ci-place NUM_CORES=8
	$(MAKE) slice-place NUM_CORES=8
	$(SIGNOFF) run signoff/rop_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 8 --out $(CI_OUT)/rop_slice.early
	$(MAKE) slice-abstract NUM_CORES=8
	$(MAKE) $(TOP_RESULTS)/1_2_yosys.v NUM_CORES=8
	$(SIGNOFF) run signoff/rop_write.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 8 --out $(CI_OUT)/rop_write.early

ci-xreset: xreset

clean:
	rm -rf build/*
