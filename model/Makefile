BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL = -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300

MODELS = ownership pipeline
OWNERSHIP_FAULTS = 1 2 3 4 5 6
PIPELINE_FAULTS = 1 2 3 4 5

FAULT_RUNS = $(OWNERSHIP_FAULTS:%=$(BUILD)/ownership_fault%.result) \
             $(PIPELINE_FAULTS:%=$(BUILD)/pipeline_fault%.result)

.PHONY: all check faults clean
.SECONDARY:
.DELETE_ON_ERROR:

all: check faults

check: $(MODELS:%=$(BUILD)/%.result)

faults: $(FAULT_RUNS)

# GENERATE AND COMPILE

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# Each planted fault is a copy of the model with FAULT set, kept under build.
$(BUILD)/ownership_fault%.m: ownership.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;' $@

$(BUILD)/pipeline_fault%.m: pipeline.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;' $@

# One thread, so that each counterexample trace repeats from run to run.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

# RUN

# A model passes only when the checker ends in time with no error.
$(BUILD)/ownership.result $(BUILD)/pipeline.result: $(BUILD)/%.result: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "FAIL $*: no verdict"; exit 1; }
	@grep 'states,' $(BUILD)/$*.log > $@
	@echo "PASS $*: `cat $@`"

# A planted fault passes only when the checker reports an error for it.
$(BUILD)/%.result: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: planted fault not caught (exit $$status)"; exit 1; fi
	@grep -A 2 'error trace for' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//' > $@
	@echo "CAUGHT $*: `cat $@`"

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
