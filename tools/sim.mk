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

# run_apb_bench,OUT_DIR,SOURCE_FILES[,PLUSARGS]
# The testbench's apb run on the given RTL, macro models and testbench files, with the kit's cell
# model of the clock gate and any further plusargs. The run's log is OUT_DIR/apb.log and the
# simulator's exit status goes to OUT_DIR/status instead of ending make, since the caller also
# expects runs that fail.
define run_apb_bench
rm -rf $(1)
mkdir -p $(1)
$(PYTHON) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(1)/cells.v > $(1)/cells.log \
    || { cat $(1)/cells.log; exit 1; }
timeout 300 poppy sim $(2) $(1)/cells.v --top mirepoix_txs_tb -nospecify --timescale 1ns/1ps --seed 1 \
    --threads 4 --build-threads 4 +test=apb $(3) > $(1)/apb.log 2>&1; echo $$? > $(1)/status
endef

# run_reset_cross,OUT_DIR,RTL_FILES
# The reset crossing testbench in Poppy (poppy sim -nospecify, 4 threads, seed 1, 900 s limit).
define run_reset_cross
PYTHON=$(PYTHON) tools/reset_cross.sh $(1) $(2)
endef
