# Simulation checks, and how the project calls the simulator for them. Kept apart from
# tools.mk, whose content is an input of every synthesis and layout stage.

# run_scan_shift,OUT_DIR,NETLIST
define run_scan_shift
PYTHON=$(PYTHON) tools/scan_shift.sh $(1) $(2)
endef

# run_reset_x,OUT_DIR,NETLIST,RTL_FILES
define run_reset_x
PYTHON=$(PYTHON) tools/reset_x.sh $(1) $(2) $(3)
endef

# run_idle_power,OUT_DIR,NETLIST,SPEF,MORE_OPTIONS
define run_idle_power
$(PYTHON) scripts/idle_power.py --simulator tools/idle_power_sim.sh --netlist $(2) --spef $(3) --out $(1) $(4)
endef
