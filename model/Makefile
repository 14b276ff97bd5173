BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL = -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300

MODELS = ownership pipeline
CHOICE_RUNS = choice_wait choice_evict choice_data
OWNERSHIP_FAULTS = 1 2 3 4 5 6
PIPELINE_FAULTS = 1 2 3 4 5
CHOICE_FAULTS = 1 2 3 4 5 6 7
CHOICE_MISSES = choice_stalls choice_entries choice_retry

FAULT_RUNS = $(OWNERSHIP_FAULTS:%=$(BUILD)/ownership_fault%.result) \
             $(PIPELINE_FAULTS:%=$(BUILD)/pipeline_fault%.result) \
             $(CHOICE_FAULTS:%=$(BUILD)/choice_fault%.result)

.PHONY: all check faults misses clean
.SECONDARY:
.DELETE_ON_ERROR:

all: check faults misses

check: $(MODELS:%=$(BUILD)/%.result) $(CHOICE_RUNS:%=$(BUILD)/%.result)

faults: $(FAULT_RUNS)

misses: $(CHOICE_MISSES:%=$(BUILD)/%.result)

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

# The choice model checks one property group per run, selected by CHECK.
$(BUILD)/choice_wait.m: choice.m | $(BUILD)
	cp $< $@
	@grep -q '^  CHECK: 1;' $@

$(BUILD)/choice_evict.m: choice.m | $(BUILD)
	sed 's/^  CHECK: 1;/  CHECK: 2;/' $< > $@
	@grep -q '^  CHECK: 2;' $@

$(BUILD)/choice_data.m: choice.m | $(BUILD)
	sed 's/^  CHECK: 1;/  CHECK: 3;/' $< > $@
	@grep -q '^  CHECK: 3;' $@

# Faults 1 and 2 break the wait bounds and run with two entries, so that their
# traces show the operation order alone. The others break the data checks.
fault_check = $(if $(filter 1 2,$1),$1,3)
fault_entries = $(if $(filter 1 2,$1),2,32)

$(BUILD)/choice_fault%.m: choice.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/; s/^  CHECK: 1;/  CHECK: $(call fault_check,$*);/; s/^  HOT_ENTRIES: 32;/  HOT_ENTRIES: $(call fault_entries,$*);/' $< > $@
	@grep -q '^  FAULT: $*;' $@
	@grep -q '^  CHECK: $(call fault_check,$*);' $@

# Release 1.1 misses the APB bound in these runs, which lift an assumption of
# the checked run: same-bank stalls of a refill, or more entries.
$(BUILD)/choice_stalls.m: choice.m | $(BUILD)
	sed 's/^  REFILL_STALLS: 0;/  REFILL_STALLS: 2;/' $< > $@
	@grep -q '^  REFILL_STALLS: 2;' $@

$(BUILD)/choice_entries.m: choice.m | $(BUILD)
	sed 's/^  HOT_ENTRIES: 32;/  HOT_ENTRIES: 40;/' $< > $@
	@grep -q '^  HOT_ENTRIES: 40;' $@

$(BUILD)/choice_retry.m: choice.m | $(BUILD)
	sed 's/^  HOT_ENTRIES: 32;/  HOT_ENTRIES: 2;/; s/^  REFILL_STALLS: 0;/  REFILL_STALLS: 48;/' $< > $@
	@grep -q '^  REFILL_STALLS: 48;' $@

# One thread, so that each counterexample trace repeats from run to run.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

# The choice runs and misses are too large for one thread. A miss's trace
# can differ from run to run, its verdict cannot.
$(CHOICE_RUNS:%=$(BUILD)/%.c) $(CHOICE_MISSES:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# RUN

# A model passes only when the checker ends in time with no error.
$(MODELS:%=$(BUILD)/%.result) $(CHOICE_RUNS:%=$(BUILD)/%.result): $(BUILD)/%.result: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "FAIL $*: no verdict"; exit 1; }
	@grep 'states,' $(BUILD)/$*.log > $@
	@echo "PASS $*: `cat $@`"

# A planted fault or a miss passes only when the checker reports an error for it.
$(BUILD)/%.result: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: no error reported (exit $$status)"; exit 1; fi
	@grep -A 2 'error trace for' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//' > $@
	@echo "CAUGHT $*: `cat $@`"

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
