# Edenite-ROP write unit

SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := rop_slice rop_write

.PHONY: all ci bench early model floorplan-check withdrawn-check signoff clean

all: ci

-include flow/flow.mk

# testbench and lock at both levels
bench:
	$(SIGNOFF) run signoff/rop_write.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench/rop_write
	$(SIGNOFF) run signoff/rop_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench/rop_slice

# protocol models, outside CI
model:
	$(MAKE) -C model model

clean:
	rm -rf build/*
