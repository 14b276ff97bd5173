# Synthesis, layout, equivalence and simulation tools, and how the project calls them.
# Included by the top Makefile, which names the stages and their inputs.

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
THREADS := 8

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_HOOKS := tools/layout_hooks.tcl
TOOL_FILES := tools/tools.mk tools/synth.tcl $(LAYOUT_HOOKS)

# run_synthesis,OUT_DIR,RTL_FILES,SDC
define run_synthesis
mkdir -p $(1)
SYNTH_TOP=$(TOP) SYNTH_RTL="$(abspath $(2))" SYNTH_SDC=$(3) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
    $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }
endef

# run_layout,SCRIPT,STAGE_DIR,VARIABLES; the variables name the stage's inputs (FLOW_*=path).
define run_layout
mkdir -p $(2)
$(3) FLOW_THREADS=$(THREADS) FLOW_STAGE_DIR=$(2) FLOW_HOOKS=$(LAYOUT_HOOKS) \
    $(LAYOUT) -exit $(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
    || { tail -20 $(2)/$(basename $(notdir $(1))).log; exit 1; }
endef

# run_equivalence,OUT_DIR,NETLIST,SYNTHESIS_STAGES,RTL_FILES
define run_equivalence
tools/equiv.sh $(1) $(2) $(3) $(4)
endef
