# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name pclk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# BACK END AND DMA, WEST
set west_inputs [get_ports {cpl_valid cpl_data[*] c2h_valid c2h_data[*] wcmd_valid wcmd_data[*] rel_valid rel_data[*]}]
set west_outputs [get_ports {cpl_ready c2h_ready wcmd_ready rel_ready}]
set_input_delay {*}$outside -max 430 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 430 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# TCP ENGINE, EAST
set east_inputs [get_ports {win_valid win_data[*] hdr_ready}]
set east_outputs [get_ports {win_ready hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -max 380 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 380 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# APB, NORTH
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN, NORTH
# The scan ports are timed in this mode too, at 40% of the period of their chain's clock, so
# that the scan enable tree and the chain links get setup and hold repair with the functional
# clocks. Chain 16 runs on pclk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [list scan_en {*}[lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay {*}$outside -max 381 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 381 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 3200 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 3200 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# CROSSINGS BETWEEN CLK AND PCLK
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a
# handshake whose data is held stable while its request is synchronized, so only the wire
# delay into the first stage matters. It is bounded to one core period so that the
# synchronizer keeps its resolution time, and hold has no meaning between unrelated edges.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asserted at any time and released through the reset synchronizers,
# whose flops they clear directly. The wire to those flops is bounded to one core period, and
# hold does not apply to an input with no clock.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
