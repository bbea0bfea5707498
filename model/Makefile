# Protocol model checks (rumur)

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := messages pipeline

# The pipeline model checks its own deadlock condition, because its clock rule
# is always enabled and an idle slice repeats its state legitimately.
DEADLOCK_messages := stuttering
DEADLOCK_pipeline := off

.PHONY: model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

model: $(MODELS:%=$(BUILD)/%.result)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, crashes or ends without the pass line fails.
$(BUILD)/%.result: $(BUILD)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
