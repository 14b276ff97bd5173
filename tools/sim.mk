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
