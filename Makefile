TOP := mirepoix_txs
RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml
PYTHON := python3

include tools/tools.mk
include tools/sim.mk

.PHONY: check-route test-model ci-bench ci-layout all synth pin-order check-pin-order floorplan pdn place cts route gds views picture signoff check-floorplan check-skew check-vt \
    check-banned check-utilization check-scan check-reset check-idle-power equiv model ci clean FORCE \
    kit-update eco signoff-eco signoff-frozen check-eco-budget eco-record drc-windows check-r2t-invariant check-apb-misses \
    check-gate-mutant check-reset-cross drr-reference
.DELETE_ON_ERROR:

all: place

# Each stage keeps a file of checksums of its inputs, rewritten only when they change, so a
# stage is rebuilt when the content of its inputs changes and not when a date moves.

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
MODULE_MAP := $(SYNTH_DIR)/modules.tsv

synth: $(SYNTH_DIR)/report.txt $(MODULE_MAP)

$(SYNTH_DIR)/inputs.md5: FORCE
	@scripts/stamp $@ $(RTL) constraints/func.sdc $(TOOL_FILES)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	$(call run_synthesis,$(SYNTH_DIR),$(RTL),constraints/func.sdc)

$(MODULE_MAP): $(SYNTH_NETLIST) scripts/module_map.py
	$(PYTHON) scripts/module_map.py $(SYNTH_DIR)/$(TOP)_hier.v $(TOP) $@

$(SYNTH_DIR)/report.txt: $(SYNTH_NETLIST) scripts/synth_report.py
	$(PYTHON) scripts/synth_report.py $(SYNTH_NETLIST) --lef-dir $(PLATFORM_DIR)/lef \
	    --csv $(SYNTH_DIR)/report.csv --text $@

# PIN ORDER
# The floorplan reads the committed pin order file. It is written again only on request, from
# the lists of flow/pin_order.tcl and the kit's track grid.
WRITE_PIN_ORDER := tclsh scripts/write_pin_order.tcl
PIN_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

pin-order:
	$(WRITE_PIN_ORDER) flow/pin_order.tcl $(PIN_TRACKS) > flow/pin_order.csv.part
	mv flow/pin_order.csv.part flow/pin_order.csv

# The committed file must be exactly what the lists give, and lists with two ports swapped
# must give another.
check-pin-order:
	mkdir -p $(FLOW_DIR)
	$(WRITE_PIN_ORDER) flow/pin_order.tcl $(PIN_TRACKS) > $(FLOW_DIR)/pin_order.csv
	diff -q $(FLOW_DIR)/pin_order.csv flow/pin_order.csv || { echo "flow/pin_order.csv is not what make pin-order writes"; exit 1; }
	sed 's/rel_valid rel_ready/rel_ready rel_valid/' flow/pin_order.tcl > $(FLOW_DIR)/pin_order_swapped.tcl
	$(WRITE_PIN_ORDER) $(FLOW_DIR)/pin_order_swapped.tcl $(PIN_TRACKS) > $(FLOW_DIR)/pin_order_swapped.csv
	if cmp -s $(FLOW_DIR)/pin_order_swapped.csv flow/pin_order.csv; then \
	    echo "the pin order check passed lists with two ports swapped"; exit 1; fi
	echo "check: flow/pin_order.csv matches flow/pin_order.tcl"

# FLOORPLAN
FLOW_COMMON := flow/setup.tcl constraints/func.sdc $(TOOL_FILES)

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb

$(FLOW_DIR)/floorplan/inputs.md5: $(SYNTH_NETLIST) $(MODULE_MAP) $(SYNTH_DIR)/report.txt FORCE
	@scripts/stamp $@ $(SYNTH_NETLIST) $(MODULE_MAP) $(FLOW_COMMON) \
	    flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.csv

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.md5
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan,FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_MODULE_MAP=$(MODULE_MAP))

# POWER GRID
pdn: $(FLOW_DIR)/pdn/pdn.odb

$(FLOW_DIR)/pdn/inputs.md5: $(FLOW_DIR)/floorplan/floorplan.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/floorplan/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl

$(FLOW_DIR)/pdn/pdn.odb: $(FLOW_DIR)/pdn/inputs.md5
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/pdn,FLOW_INPUT_DB=$(FLOW_DIR)/floorplan/floorplan.odb)

# PLACEMENT
place: $(FLOW_DIR)/place/place.odb

$(FLOW_DIR)/place/inputs.md5: $(FLOW_DIR)/pdn/pdn.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/pdn/pdn.odb $(FLOW_DIR)/floorplan/floorplan.txt $(FLOW_COMMON) \
	    flow/place.tcl flow/scan_stitch.tcl

$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.md5
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place,FLOW_INPUT_DB=$(FLOW_DIR)/pdn/pdn.odb FLOW_FLOORPLAN_RECORD=$(FLOW_DIR)/floorplan/floorplan.txt)

# CLOCK TREE
# From here on the three corners are loaded together: setup is repaired at SS, hold at FF,
# and clock slew is read at TT.
LAYOUT_CORNERS := FLOW_CORNERS="SS TT FF"

cts: $(FLOW_DIR)/cts/cts.odb

$(FLOW_DIR)/cts/inputs.md5: $(FLOW_DIR)/place/place.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/place/place.odb $(FLOW_COMMON) flow/cts.tcl

$(FLOW_DIR)/cts/cts.odb: $(FLOW_DIR)/cts/inputs.md5
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts,FLOW_INPUT_DB=$(FLOW_DIR)/place/place.odb $(LAYOUT_CORNERS))

# ROUTING
route: $(FLOW_DIR)/final.def

$(FLOW_DIR)/route/inputs.md5: $(FLOW_DIR)/cts/cts.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/cts/cts.odb $(FLOW_COMMON) flow/route.tcl

$(FLOW_DIR)/route/route.odb: $(FLOW_DIR)/route/inputs.md5
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/route,FLOW_INPUT_DB=$(FLOW_DIR)/cts/cts.odb $(LAYOUT_CORNERS))

# ROUTED REPAIR
# The last setup and hold misses are repaired on the routed database, with extracted wires,
# and only the nets that the repair touched are routed again.
$(FLOW_DIR)/final/inputs.md5: $(FLOW_DIR)/route/route.odb FORCE
	@scripts/stamp $@ $(FLOW_DIR)/route/route.odb $(FLOW_COMMON) flow/route_repair.tcl flow/final_report.tcl

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final/inputs.md5
	$(call run_layout,flow/route_repair.tcl,$(FLOW_DIR)/final,FLOW_INPUT_DB=$(FLOW_DIR)/route/route.odb $(LAYOUT_CORNERS))
	$(call run_layout,flow/final_report.tcl,$(FLOW_DIR)/final,FLOW_INPUT_DB=$(FLOW_DIR)/final/final.odb $(LAYOUT_CORNERS))
	cp $(FLOW_DIR)/final/final.odb $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/final/final.def $(FLOW_DIR)/final.def

# GDS
# The cells' own layouts are placed as instances; the SRAM macros have none and stay black
# boxes.
SRAM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32

gds: $(FLOW_DIR)/final.gds

%/final.gds: %/final.def scripts/write_gds.py
	$(PYTHON) scripts/write_gds.py $*/final.def $@.part --platform $(PLATFORM_DIR) --top $(TOP) \
	    $(addprefix --black-box ,$(SRAM_MACROS)) > $*/gds.log 2>&1 || { cat $*/gds.log; exit 1; }
	mv $@.part $@

# BLOCK VIEWS
# The views of a routed layout that the top level takes: GDS, LEF abstract, netlist, SPEF and a
# Liberty timing model at each corner, and the constraints of each mode. VIEWS_LAYOUT names the
# layout's folder, which holds final.odb, final.def and final/final.v (the flow's by default),
# and the views of any other layout go to a folder named after it, such as build/views/eco.
VIEWS_LAYOUT ?= $(FLOW_DIR)
VIEWS_DIR ?= build/views/$(if $(filter $(FLOW_DIR),$(VIEWS_LAYOUT)),frozen,$(notdir $(VIEWS_LAYOUT)))
VIEWS_LOG := $(VIEWS_DIR)/log
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_INPUTS = FLOW_INPUT_DB=$(VIEWS_LAYOUT)/final.odb FLOW_VIEWS_DIR=$(VIEWS_DIR) \
    $(if $(filter $(ECO_DIR),$(VIEWS_LAYOUT)),$(ECO_RULES))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .lef $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_CORNERS:%=_%.lib) \
    $(VIEWS_MODES:%=_%.sdc))

views: $(VIEWS_DIR)/check.txt

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_LAYOUT)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_LAYOUT)/final.def
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_LAYOUT)/final/final.v $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) &: $(VIEWS_LAYOUT)/final.def flow/views.tcl $(FLOW_COMMON)
	$(call run_layout,flow/views.tcl,$(VIEWS_LOG)/views,$(VIEWS_INPUTS))

# Each corner's model is written in a session of its own: with several corners loaded, a fast
# model takes the slow corner's clock-to-output and hides hold misses at the top. The port
# drivers are left out of its constraints, since the model would count the clock port's
# driver into every arc.
$(VIEWS_LOG)/func_without_drivers.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_LOG)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LOG)/func_without_drivers.sdc flow/views_timing.tcl
	$(call run_layout,flow/views_timing.tcl,$(VIEWS_LOG)/$*,FLOW_CORNERS=$* FLOW_VIEWS_SDC=$(VIEWS_LOG)/func_without_drivers.sdc $(VIEWS_INPUTS))

# Each mode's constraints are written as the timer reads them on the routed block, with the
# clock tree built and every corner loaded, so the port budgets name their reference register.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP).lef constraints/%.sdc flow/views_timing.tcl
	$(call run_layout,flow/views_timing.tcl,$(VIEWS_LOG)/$*,$(LAYOUT_CORNERS) FLOW_VIEWS_MODE=$* FLOW_VIEWS_SDC=constraints/$*.sdc $(VIEWS_INPUTS))

# Every view is read back, the GDS by KLayout and the rest by the timer, and checked against
# the netlist's ports. The check must also reject a copy of the views with planted faults,
# with exactly the expected findings.
CHECK_VIEWS := openroad -exit scripts/check_views.tcl
VIEWS_FAULTS := $(VIEWS_DIR)/faults

$(VIEWS_DIR)/check.txt: $(VIEW_FILES) scripts/check_views.tcl scripts/check_gds.py tests/cases/views_faults.expected
	status=0; \
	$(PYTHON) scripts/check_gds.py $(VIEWS_DIR)/$(TOP).gds --top $(TOP) > $@.part || status=1; \
	VIEWS_DIR=$(VIEWS_DIR) $(CHECK_VIEWS) > $(VIEWS_LOG)/check_views.log 2>&1 || status=1; \
	grep "^FAIL\|^netlist:\|^abstract:\|^timing model\|^parasitics\|^constraints\|^views check:" \
	    $(VIEWS_LOG)/check_views.log >> $@.part; \
	cat $@.part; exit $$status
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	ln -s $(abspath $(VIEW_FILES)) $(VIEWS_FAULTS)/
	rm $(VIEWS_FAULTS)/$(TOP).gds $(VIEWS_FAULTS)/$(TOP).lef $(VIEWS_FAULTS)/$(TOP)_TT.lib \
	    $(VIEWS_FAULTS)/$(TOP)_FF.spef $(VIEWS_FAULTS)/$(TOP)_shift.sdc
	head -c 4096 $(VIEWS_DIR)/$(TOP).gds > $(VIEWS_FAULTS)/$(TOP).gds
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULTS)/$(TOP).lef
	head -c 100000 $(VIEWS_DIR)/$(TOP)_TT.lib > $(VIEWS_FAULTS)/$(TOP)_TT.lib
	touch $(VIEWS_FAULTS)/$(TOP)_FF.spef
	failed=0; \
	$(PYTHON) scripts/check_gds.py $(VIEWS_FAULTS)/$(TOP).gds --top $(TOP) > $(VIEWS_FAULTS)/check.log 2>&1 \
	    || failed=$$((failed + 1)); \
	VIEWS_DIR=$(VIEWS_FAULTS) $(CHECK_VIEWS) >> $(VIEWS_FAULTS)/check.log 2>&1 || failed=$$((failed + 1)); \
	if [ $$failed -ne 2 ]; then echo "the views check passed planted faults in $(VIEWS_FAULTS)"; exit 1; fi
	grep "^FAIL" $(VIEWS_FAULTS)/check.log | cut -d: -f1 | diff - tests/cases/views_faults.expected
	ls -l $(VIEW_FILES) >> $@.part
	mv $@.part $@

# MODEL CHANGES
# KIT UPDATE
# The updated layer RC, extraction rules and banned cells are derived from the installed kit
# at build time. The derivation must also reject a planted faulty kit with exactly the
# expected findings.
KIT_UPDATE_DIR := build/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,setRC.tcl rcx_patterns.rules banned_cells.txt)
KIT_UPDATE_SOURCES := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
    $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)

kit-update: $(KIT_UPDATE_DIR)/kit_update.txt

$(KIT_UPDATE_DIR)/inputs.md5: FORCE
	@scripts/stamp $@ $(KIT_UPDATE_SOURCES) scripts/kit_update.py

$(KIT_UPDATE_DIR)/kit_update.txt: $(KIT_UPDATE_DIR)/inputs.md5
	$(PYTHON) scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR) > $@.part || { cat $@.part; exit 1; }
	if $(PYTHON) scripts/kit_update.py --platform tests/cases/kit_update_faults --out $(KIT_UPDATE_DIR)/faults \
	    > $(KIT_UPDATE_DIR)/faults.txt; then echo "the kit update passed tests/cases/kit_update_faults"; exit 1; fi
	grep "^FAIL" $(KIT_UPDATE_DIR)/faults.txt | diff - tests/cases/kit_update_faults.expected
	mv $@.part $@

# KIT UPDATE ECO
# The frozen routed database is repaired in place for the kit update into $(ECO_DIR). It is
# read from a copy, and timing is read before and after the repair in both modes, one mode a
# session, on the SPEF that the ECO extracted with the updated rules.
ECO_DIR ?= build/eco
ECO_HOOKS := tools/eco_hooks.tcl
ECO_CORNERS := FLOW_CORNERS="SS FF"
# The layout tool's wire estimates follow the updated extraction rules too.
ECO_RULES := FLOW_EXTRACTION_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules

# eco_reading,NAME,DATABASE,SPEF,MODE
define eco_reading
$(call run_layout,flow/eco_timing.tcl,$(ECO_DIR)/timing/$(1),FLOW_INPUT_DB=$(ECO_DIR)/final/$(2).odb \
    ECO_SPEF=$(ECO_DIR)/final/$(3).spef ECO_SDC=constraints/$(4).sdc ECO_KIT_DIR=$(KIT_UPDATE_DIR) $(ECO_RULES) $(ECO_CORNERS))
endef

eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final/inputs.md5: $(FLOW_DIR)/final.def $(KIT_UPDATE_DIR)/kit_update.txt FORCE
	@scripts/stamp $@ $(FLOW_DIR)/final.odb $(KIT_UPDATE_FILES) $(FLOW_COMMON) $(ECO_HOOKS) flow/eco.tcl flow/eco_timing.tcl

$(ECO_DIR)/final.def: $(ECO_DIR)/final/inputs.md5
	mkdir -p $(ECO_DIR)/final
	cp $(FLOW_DIR)/final.odb $(ECO_DIR)/final/start.odb
	$(call run_layout,flow/eco.tcl,$(ECO_DIR)/final,FLOW_INPUT_DB=$(ECO_DIR)/final/start.odb ECO_KIT_DIR=$(KIT_UPDATE_DIR) \
	    ECO_HOOKS=$(ECO_HOOKS) $(ECO_RULES) $(LAYOUT_CORNERS))
	$(call eco_reading,before_func,start,before,func)
	$(call eco_reading,before_shift,start,before,shift)
	$(call eco_reading,after_func,final,after,func)
	$(call eco_reading,after_shift,final,after,shift)
	cp $(ECO_DIR)/final/final.odb $(ECO_DIR)/final.odb
	cp $(ECO_DIR)/final/final.def $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/write_gds.py
	$(PYTHON) scripts/write_gds.py $(ECO_DIR)/final.def $@.part --platform $(PLATFORM_DIR) --top $(TOP) \
	    $(addprefix --black-box ,$(SRAM_MACROS)) > $(ECO_DIR)/gds.log 2>&1 || { cat $(ECO_DIR)/gds.log; exit 1; }
	mv $@.part $@

# ECO BUDGET
# At most 10% of the frozen layout's logic cells may be added, removed, resized or moved.
# The check must also reject a planted ECO over the budget with exactly the expected findings.
check-eco-budget: $(ECO_DIR)/final.def
	$(PYTHON) scripts/eco_budget.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def --csv $(ECO_DIR)/changes.csv \
	    > $(ECO_DIR)/budget.txt || { cat $(ECO_DIR)/budget.txt; exit 1; }
	cat $(ECO_DIR)/budget.txt
	if $(PYTHON) scripts/eco_budget.py tests/cases/eco_budget_frozen.def tests/cases/eco_budget_faults.def \
	    > $(ECO_DIR)/budget_faults.txt; then echo "the ECO budget check passed tests/cases/eco_budget_faults.def"; exit 1; fi
	grep "^FAIL" $(ECO_DIR)/budget_faults.txt | diff - tests/cases/eco_budget_faults.expected

# ECO RECORD
# ECO_RUN names the run in the record.
ECO_RUN ?= 014
ECO_RECORD := runs/eco_record.rst
ECO_READINGS := before_func before_shift after_func after_shift

eco-record: check-eco-budget
	$(PYTHON) scripts/eco_record.py --run $(ECO_RUN) --changes $(ECO_DIR)/changes.csv --repair $(ECO_DIR)/final/repair.txt \
	    $(foreach reading,$(ECO_READINGS),--reading $(reading)=$(ECO_DIR)/timing/$(reading)) \
	    --rst $(ECO_RECORD) --csv $(ECO_RECORD:.rst=.csv) --command "make eco-record ECO_RUN=$(ECO_RUN)"

# MUTANT AND BOUND CHECKS
# Tests of the two mutants that survive the sign-off bench, which change no port or no reachable
# state, and of the cases that the APB wait bound leaves open.

# HOT SET CLOCK GATE
# The hot set's root clock gate is found from the clock path of the routed netlist and its
# enable is tied high. The idle power check must then fail on its ratio, with both windows
# measured. The run takes about 20 minutes.
GATE_MUTANT_DIR = $(CHECK_DIR)/gate_mutant
GATE_MUTANT_THREADS ?= 2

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
# The refill invariant of the hot-set lists and the survivor's work_next are proved on entry 9,
# with the rules of the hot set and the context as assumptions. The proof must close by
# induction, the cover must reach an R2T append that meets the refill of an entry used before,
# and the run that lets an entry be freed with its fetch in flight must fail on the invariant.
# Each run takes a few seconds.
R2T_DIR := build/checks/r2t
R2T_SBY := tests/formal/r2t/r2t_refill.sby
R2T_TIME_LIMIT_S := 600

# run_r2t,TASK
define run_r2t
timeout $(R2T_TIME_LIMIT_S) sby -f -d $(R2T_DIR)/$(1) $(R2T_SBY) $(1) > $(R2T_DIR)/$(1).log 2>&1
endef

check-r2t-invariant: rtl/txs_hotset_list.sv rtl/txs_hotset_entry.sv $(wildcard tests/formal/r2t/*)
	rm -rf $(R2T_DIR)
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

# APB WAIT BOUND MISSES
# Two cases of the APB wait bound are open (Mirepoix-TXS specification, section APB wait bound).
# The apb run has a directed phase for each, run only with +apb_miss=NAME, and this check runs
# both and prints the longest core access wait of each. It records the misses and does not judge
# the wait: it passes once both runs measured their case, and fails on a run that crashed or
# timed out, printed no figure, or failed on anything but a wait.
APB_MISS_DIR := build/checks/apb_misses
APB_WAIT_LIMIT := 32
APB_BENCH_FILES = $(RTL) tb/models/*.v tb/txs_tb_pkg.sv tb/mirepoix_txs_tb.sv

# apb_miss_reading,NAME
define apb_miss_reading
log=$(APB_MISS_DIR)/$(1)/apb.log; \
status=$$(cat $(APB_MISS_DIR)/$(1)/status 2>/dev/null); \
[ "$$status" = 0 ] || { echo "FAIL $$log: the simulator ended with status '$$status'"; exit 1; }; \
! grep -q '^BENCH FAIL watchdog:' $$log || { echo "FAIL $$log: the testbench watchdog ended the run"; exit 1; }; \
figures=$$(grep -c '^FIGURE apb_miss_$(1)_pclk ' $$log); \
[ "$$figures" = 1 ] || { echo "FAIL $$log: $$figures FIGURE apb_miss_$(1)_pclk lines, expected 1"; exit 1; }; \
wait=$$(sed -n 's/^FIGURE apb_miss_$(1)_pclk \([0-9][0-9]*\)$$/\1/p' $$log); \
[ -n "$$wait" ] || { echo "FAIL $$log: unparsed FIGURE apb_miss_$(1)_pclk line"; exit 1; }; \
verdict=$$(tail -n 1 $$log); \
case "$$verdict" in "BENCH PASS"|"BENCH FAIL "*" errors in test=apb") ;; \
    *) echo "FAIL $$log: last line is not a verdict: $$verdict"; exit 1;; esac; \
other=$$(grep '^BENCH FAIL' $$log | grep -v -c -e '^BENCH FAIL APB access to [0-9a-f]* took [0-9]* wait states' \
    -e '^BENCH FAIL [0-9]* errors in test=apb$$'); \
[ "$$other" = 0 ] || { echo "FAIL $$log: $$other failures other than APB waits"; exit 1; }; \
over=$$(grep -c '^BENCH FAIL APB access to [0-9a-f]* took [0-9]* wait states' $$log); \
if [ $$wait -gt $(APB_WAIT_LIMIT) ]; then \
    [ $$over -gt 0 ] || { echo "FAIL $$log: wait $$wait above $(APB_WAIT_LIMIT) with no wait failure"; exit 1; }; \
    echo "$(1): longest core access wait $$wait pclk, above the limit of $(APB_WAIT_LIMIT) ($$over accesses above it)"; \
else \
    [ $$over = 0 ] || { echo "FAIL $$log: wait failures with a longest wait of $$wait"; exit 1; }; \
    echo "$(1): longest core access wait $$wait pclk, within the limit of $(APB_WAIT_LIMIT)"; \
fi
endef

check-apb-misses:
	rm -rf $(APB_MISS_DIR)
	mkdir -p $(APB_MISS_DIR)
	$(call run_apb_bench,$(APB_MISS_DIR)/claims,$(APB_BENCH_FILES),+apb_miss=claims)
	$(call run_apb_bench,$(APB_MISS_DIR)/retry,$(APB_BENCH_FILES),+apb_miss=retry)
	: > $(APB_MISS_DIR)/misses.txt.part
	($(call apb_miss_reading,claims)) >> $(APB_MISS_DIR)/misses.txt.part || { cat $(APB_MISS_DIR)/misses.txt.part; exit 1; }
	($(call apb_miss_reading,retry)) >> $(APB_MISS_DIR)/misses.txt.part || { cat $(APB_MISS_DIR)/misses.txt.part; exit 1; }
	mv $(APB_MISS_DIR)/misses.txt.part $(APB_MISS_DIR)/misses.txt
	cat $(APB_MISS_DIR)/misses.txt

# LAYOUT PICTURE
picture: runs/layout.png

# The picture is drawn large enough for the cells to show, then scaled down to stay small.
runs/layout.png: $(FLOW_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_OUT=$(FLOW_DIR)/layout_full.png \
	    openroad -gui -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	test -s $(FLOW_DIR)/layout_full.png || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/layout_full.png -resize 1000x -colors 32 -strip $@

# SIGN-OFF
# The whole run takes two to three hours and up to 36 GB: one at a time, and nothing else heavy
# beside it. The project's own checks of the targets that sign-off does not measure run after
# it, since beside it they do not fit in 48 GB; all of them run even where one fails, and the
# target fails if sign-off or any of them does. SIGNOFF_RECORD=1 writes the run's figures into
# runs/signoff.csv.
OWN_CHECKS := check-floorplan check-utilization check-vt check-banned check-skew check-scan check-reset \
    check-idle-power check-r2t-invariant check-reset-cross

# make signoff goes on with the kit-update ECO database, under its own configuration and followed
# by every own check on that database. The whole runs take turns, never side by side.
# SIGNOFF_FROZEN=0 or SIGNOFF_ECO=0 leaves one configuration out, so that a release can be run by
# configuration from clean checkouts of one commit.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_FROZEN ?= 1
SIGNOFF_ECO ?= 1
ECO_OWN_CHECKS := check-eco-budget check-utilization check-vt check-banned check-skew check-scan check-reset \
    check-idle-power
ECO_CHECK_LAYOUT := CHECK_LAYOUT=$(ECO_DIR) CHECK_SPEF=$(ECO_DIR)/final/after.spef \
    CHECK_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules

# SIGNOFF_RELEASE=1 applies the release bars, under which nothing may stay open. A release run
# compares its figures with the recorded ones, so it cannot record them too: record first.
SIGNOFF_FLAGS := $(if $(filter 1,$(SIGNOFF_RELEASE)),--release,$(if $(filter 1,$(SIGNOFF_RECORD)),--record))

# The command's default of every core ran two whole runs out of memory, one of them with nothing
# beside it, so the whole runs take six.
SIGNOFF_JOBS ?= 6

signoff: $(if $(filter 1,$(SIGNOFF_FROZEN)),$(FLOW_DIR)/final.gds) $(if $(filter 1,$(SIGNOFF_ECO)),$(ECO_DIR)/final.gds)
	status=0; \
	$(if $(filter 1,$(SIGNOFF_FROZEN)),$(MAKE) signoff-frozen || status=1;) \
	$(if $(filter 1,$(SIGNOFF_ECO)),$(MAKE) signoff-eco || status=1;) \
	exit $$status

signoff-frozen: $(FLOW_DIR)/final.gds
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	$(MAKE) -k $(OWN_CHECKS) > build/signoff/own_checks.log 2>&1 || status=1; \
	cat build/signoff/own_checks.log; \
	exit $$status

signoff-eco: $(ECO_DIR)/final.gds
	mkdir -p build/signoff
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/eco || status=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_CHECK_LAYOUT) > build/signoff/eco_own_checks.log 2>&1 || status=1; \
	cat build/signoff/eco_own_checks.log; \
	exit $$status

# DRC WINDOWS
# The sign-off DRC draws 98 of the die's windows a run, and signoff run --only drc --seed N
# draws others. DRC_RUNS names the run folders whose window clips are placed on the grid, and
# DRC_LAYOUT the layout whose SRAMs mark the windows that hold no drawn cell.
DRC_LAYOUT ?= $(ECO_DIR)
DRC_RUNS ?= build/signoff/eco

drc-windows:
	$(PYTHON) scripts/drc_windows.py $(DRC_RUNS) --def $(DRC_LAYOUT)/final.def --lef-folder $(PLATFORM_DIR)/lef \
	    --die 267.30 178.20

# FLOORPLAN AND SCAN RULES
# The check also runs on a floorplan with planted faults, which it must reject with exactly
# the expected findings.
CHECK_FLOORPLAN := openroad -python -exit scripts/check_floorplan.py

check-floorplan: $(FLOW_DIR)/place/place.odb
	$(CHECK_FLOORPLAN) --stage floorplan $(FLOW_DIR)/floorplan/floorplan.def > $(FLOW_DIR)/check_floorplan.txt
	$(CHECK_FLOORPLAN) --stage place --module-map $(MODULE_MAP) $(FLOW_DIR)/place/place.def > $(FLOW_DIR)/check_place.txt
	grep -h "^core\|^utilization\|^scan\|check:" $(FLOW_DIR)/check_floorplan.txt $(FLOW_DIR)/check_place.txt
	if $(CHECK_FLOORPLAN) --stage floorplan tests/cases/floorplan_faults.def > $(FLOW_DIR)/check_faults.txt; then \
	    echo "the floorplan check passed tests/cases/floorplan_faults.def"; exit 1; fi
	grep "^FAIL" $(FLOW_DIR)/check_faults.txt | diff - tests/cases/floorplan_faults.expected

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Each check also runs on a case with planted faults, which it must reject with exactly the
# expected findings. CHECK_LAYOUT names the routed layout's folder (final.def and
# final/final.v), the flow's by default, with its extraction and the rules that made it.
CHECK_LAYOUT ?= $(FLOW_DIR)
CHECK_SPEF ?= $(CHECK_LAYOUT)/final/extracted.spef
CHECK_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
CHECK_DIR := $(CHECK_LAYOUT)/checks
CHECK_CELLS := $(PYTHON) scripts/check_cells.py --lef-dir $(PLATFORM_DIR)/lef
CHECK_CORNERS := SS TT FF

check-skew: $(CHECK_LAYOUT)/final.def
	mkdir -p $(CHECK_DIR)
	for corner in $(CHECK_CORNERS); do \
	    CHECK_DEF=$(CHECK_LAYOUT)/final.def CHECK_CORNER=$$corner CHECK_PARASITICS=extracted CHECK_RULES=$(CHECK_RULES) \
	        CHECK_OUT=$(CHECK_DIR)/clock_latency_$$corner.tsv \
	        openroad -exit scripts/clock_latency.tcl > $(CHECK_DIR)/clock_latency_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/clock_latency_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_skew.py $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_latency_$(corner).tsv) \
	    > $(CHECK_DIR)/skew.txt || { cat $(CHECK_DIR)/skew.txt; exit 1; }
	cat $(CHECK_DIR)/skew.txt
	if $(PYTHON) scripts/check_skew.py tests/cases/skew_faults.tsv > $(CHECK_DIR)/skew_faults.txt; then \
	    echo "the skew check passed tests/cases/skew_faults.tsv"; exit 1; fi
	grep "^FAIL" $(CHECK_DIR)/skew_faults.txt | diff - tests/cases/skew_faults.expected

check-vt check-banned check-utilization: check-%: $(CHECK_LAYOUT)/final.def
	mkdir -p $(CHECK_DIR)
	$(CHECK_CELLS) --check $* $(CHECK_LAYOUT)/final.def > $(CHECK_DIR)/$*.txt || { cat $(CHECK_DIR)/$*.txt; exit 1; }
	cat $(CHECK_DIR)/$*.txt
	if $(CHECK_CELLS) --check $* tests/cases/cell_faults.def > $(CHECK_DIR)/$*_faults.txt; then \
	    echo "the $* check passed tests/cases/cell_faults.def"; exit 1; fi
	grep "^FAIL" $(CHECK_DIR)/$*_faults.txt | diff - tests/cases/cell_faults_$*.expected

# SCAN SHIFT
# The chains of the routed netlist are traced and flushed in simulation. Two planted faults, a
# bypassed flop and a flop whose scan enable is tied low, must be rejected with exactly the
# expected findings.
check-scan: $(CHECK_LAYOUT)/final.def
	$(call run_scan_shift,$(CHECK_DIR)/scan_shift,$(CHECK_LAYOUT)/final/final.v)

# RESET
# The RTL, the synthesized netlist and the routed netlist start with every register unknown,
# and no control output may be unknown in reset or after release. Two RTL copies with one
# reset removed must fail.
check-reset: $(CHECK_LAYOUT)/final.def
	$(call run_reset_x,$(CHECK_DIR)/reset_x,$(SYNTH_NETLIST),$(RTL))
	$(call run_reset_x,$(CHECK_DIR)/reset_x_routed,$(CHECK_LAYOUT)/final/final.v,$(RTL))

# RESET CROSSINGS
# A reset asserted in the setup window of a clk edge is emulated in the RTL. Each scenario runs
# with the reset just before and just after the edge, every register that differs between the
# two is then deposited alone, each way, and the outcome is checked (Mirepoix-TXS verification,
# section Reset crossings). It takes about a minute and a half.
RESET_CROSS_DIR ?= build/reset_cross

check-reset-cross:
	$(call run_reset_cross,$(RESET_CROSS_DIR),$(RTL))

# IDLE POWER
# Standard-cell power in the workload's idle window must be at most 15% of that in its load
# window, both from one gate-level run of the workload on the routed netlist. The same run with
# the load window taken for the idle one must fail at exactly 100%. It takes about 20 minutes.
IDLE_POWER_DIR := $(CHECK_DIR)/idle_power

check-idle-power: $(CHECK_LAYOUT)/final.def
	mkdir -p $(IDLE_POWER_DIR)
	$(call run_idle_power,$(IDLE_POWER_DIR)/run,$(CHECK_LAYOUT)/final/final.v,$(CHECK_SPEF)) \
	    > $(IDLE_POWER_DIR)/run.txt || { cat $(IDLE_POWER_DIR)/run.txt; exit 1; }
	cat $(IDLE_POWER_DIR)/run.txt
	if $(call run_idle_power,$(IDLE_POWER_DIR)/load_as_idle,$(CHECK_LAYOUT)/final/final.v,$(CHECK_SPEF),\
	    --reuse-sim $(IDLE_POWER_DIR)/run --idle-figures load_start_ns load_end_ns) > $(IDLE_POWER_DIR)/load_as_idle.txt; then \
	    echo "the idle power check passed with the load window taken for the idle one"; exit 1; fi
	grep "^FAIL" $(IDLE_POWER_DIR)/load_as_idle.txt | diff - tests/idle_power/load_as_idle.expected

# EQUIVALENCE
# The last netlist of the flow against the RTL, with the scan chains held in functional mode.
equiv: $(FLOW_DIR)/place/place.odb
	$(call run_equivalence,$(FLOW_DIR)/equiv,$(FLOW_DIR)/place/place.v,$(SYNTH_DIR)/stages,$(RTL))

# MODELS
model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# ROUTED SLACK
# The check must also reject a summary with negative slack.
check-route: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_route_slack.py $(FLOW_DIR)/final/summary.txt
	if $(PYTHON) scripts/check_route_slack.py tests/cases/route_summary_negative.txt > /dev/null; then \
	    echo "the route slack check passed tests/cases/route_summary_negative.txt"; exit 1; fi

# The drr run's expected bytes are generated from the reference model and committed; the check
# fails when the model now gives other figures.
test-model:
	$(PYTHON) -m pytest -q model/test_txs_model.py
	$(PYTHON) model/drr_reference.py --check

drr-reference:
	$(PYTHON) model/drr_reference.py

# The sign-off bench, coverage and mutants need only the RTL and the testbench, so they run beside
# the layout steps. The bench's log is printed once it ends, so that its lines are not mixed with
# the layout's.
ci: test-model
	$(MAKE) -j2 ci-bench ci-layout

ci-bench:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench \
	    > build/signoff/ci_bench.log 2>&1 || { cat build/signoff/ci_bench.log; exit 1; }
	cat build/signoff/ci_bench.log

ci-layout:
	$(MAKE) -j1 place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/place.def --out build/signoff/ci_early
	$(MAKE) -j1 route
	$(MAKE) -j1 check-route
	$(MAKE) -j1 check-scan
	$(MAKE) -j1 check-reset
	$(MAKE) -j1 check-reset-cross
	$(MAKE) -j1 equiv
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 check-pin-order

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
