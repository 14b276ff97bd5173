TOP := mirepoix_txs
RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/$(TOP).toml
PYTHON := python3

include tools/tools.mk

.PHONY: all synth floorplan pdn place check-floorplan equiv model ci clean FORCE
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

# FLOORPLAN
FLOW_COMMON := flow/setup.tcl constraints/func.sdc $(TOOL_FILES)

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb

$(FLOW_DIR)/floorplan/inputs.md5: $(SYNTH_NETLIST) $(MODULE_MAP) $(SYNTH_DIR)/report.txt FORCE
	@scripts/stamp $@ $(SYNTH_NETLIST) $(MODULE_MAP) $(FLOW_COMMON) \
	    flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.tcl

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

# EQUIVALENCE
# The last netlist of the flow against the RTL, with the scan chains held in functional mode.
equiv: $(FLOW_DIR)/place/place.odb
	$(call run_equivalence,$(FLOW_DIR)/equiv,$(FLOW_DIR)/place/place.v,$(SYNTH_DIR)/stages,$(RTL))

# MODELS
model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_bench
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/place.def --out build/signoff/ci_early
	$(MAKE) equiv
	$(MAKE) check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
