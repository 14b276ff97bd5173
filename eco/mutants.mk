# MUTANTS
# Tests of the two mutants that survive the sign-off bench, which change no port or no
# reachable state.

# HOT SET CLOCK GATE
# The hot set's root clock gate is found from the clock path of the routed netlist and its
# enable is tied high. The idle power check must then fail on its ratio, with both windows
# measured. The run takes about 20 minutes.
GATE_MUTANT_DIR := $(CHECK_DIR)/gate_mutant
GATE_MUTANT_THREADS ?= 2

.PHONY: check-gate-mutant

check-gate-mutant: $(CHECK_LAYOUT)/final/final.v $(CHECK_SPEF)
	mkdir -p $(GATE_MUTANT_DIR)
	$(PYTHON) tests/idle_power/tie_gate_enable.py --unit u_hotset $(CHECK_LAYOUT)/final/final.v \
	    $(GATE_MUTANT_DIR)/final.v > $(GATE_MUTANT_DIR)/plant.txt || { cat $(GATE_MUTANT_DIR)/plant.txt; exit 1; }
	cat $(GATE_MUTANT_DIR)/plant.txt
	if IDLE_POWER_SIM_THREADS=$(GATE_MUTANT_THREADS) $(call run_idle_power,$(GATE_MUTANT_DIR)/run,$(GATE_MUTANT_DIR)/final.v,$(CHECK_SPEF)) \
	    > $(GATE_MUTANT_DIR)/run.txt; then \
	    cat $(GATE_MUTANT_DIR)/run.txt; echo "the idle power check passed with the hot set's clock gate held open"; exit 1; fi
	cat $(GATE_MUTANT_DIR)/run.txt
	for window in load idle; do \
	    grep -q "^$$window window: standard-cell power" $(GATE_MUTANT_DIR)/run.txt \
	        || { echo "no $$window window figure in the idle power run"; exit 1; }; \
	done
	grep -q "^FAIL idle power: [0-9.]*% of the load window's standard-cell power, above" $(GATE_MUTANT_DIR)/run.txt \
	    || { echo "the idle power check failed before it compared the windows"; exit 1; }

# R2T REFILL INVARIANT
# The refill invariant of the hot-set lists and the survivor's work_next are proved on entry 9
# of the patched RTL, with the rules of the hot set and the context as assumptions. The proof
# must close by induction, the cover must reach an R2T append that meets the refill of an entry
# used before, and the run that lets an entry be freed with its fetch in flight must fail on
# the invariant. Each run takes a few seconds.
R2T_DIR := $(APB_DIR)/r2t
R2T_SBY := tests/formal/r2t/r2t_refill.sby
R2T_TIME_LIMIT_S := 600

# run_r2t,TASK
define run_r2t
timeout $(R2T_TIME_LIMIT_S) sby -f -d $(R2T_DIR)/$(1) $(R2T_SBY) $(1) > $(R2T_DIR)/$(1).log 2>&1
endef

.PHONY: check-r2t-invariant

check-r2t-invariant: $(APB_SRC)/applied.txt
	mkdir -p $(R2T_DIR)
	$(call run_r2t,prove) || { tail -20 $(R2T_DIR)/prove.log; exit 1; }
	grep -q "successful proof by k-induction" $(R2T_DIR)/prove.log \
	    || { tail -20 $(R2T_DIR)/prove.log; echo "the refill invariant was not proved by induction"; exit 1; }
	$(call run_r2t,reach) || { tail -20 $(R2T_DIR)/reach.log; exit 1; }
	grep -q "reached cover statement" $(R2T_DIR)/reach.log \
	    || { tail -20 $(R2T_DIR)/reach.log; echo "the cover of an append meeting a refill was not reached"; exit 1; }
	status=0; $(call run_r2t,release_in_flight) || status=$$?; \
	    if [ $$status -ne 2 ]; then \
	        tail -20 $(R2T_DIR)/release_in_flight.log; \
	        echo "the run with a release in flight ended with status $$status, not with a failed assertion"; exit 1; fi
	grep -q "summary:  *failed assertion .* at txs_hotset_list.sv:" $(R2T_DIR)/release_in_flight.log \
	    || { echo "the run with a release in flight did not fail on the refill invariant"; exit 1; }
	grep -q "summary:  *failed assertion .* at r2t_refill_env.sv:" $(R2T_DIR)/release_in_flight.log \
	    || { echo "the run with a release in flight did not fail on the survivor's work_next"; exit 1; }
	grep -h "summary: \(successful\|  \)" $(R2T_DIR)/prove.log $(R2T_DIR)/reach.log $(R2T_DIR)/release_in_flight.log
	echo "check: R2T refill invariant PASS"
