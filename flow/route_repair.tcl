source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]

set folder $::env(FLOW_STAGE_DIR)
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/setup_paths_before.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $folder/hold_paths_before.txt

# REPAIR
# Only when something misses: the fillers make way for the new and resized cells, and the
# nets that the repair touched are routed again from their new global routes. Cells change
# only within their footprint and no logic is rebuilt, so the wiring of the rest holds: a
# free repair here resized 55,000 cells and left setup 90 ps worse after the new route.
set repaired 0
if {$before_setup < 0 || $before_hold < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 2 -match_cell_footprint -skip_pin_swap
    repair_timing -hold -hold_margin 2 -match_cell_footprint
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
    filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    set repaired 1
}

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $folder final
write_verilog $folder/final.v

# REPORTS
if {$repaired} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $folder/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
set summary [open $folder/summary.txt w]
foreach corner $flow_corners {
    with_output_to_variable setup {report_checks -path_delay max -corner $corner -format end -group_path_count 1}
    with_output_to_variable hold {report_checks -path_delay min -corner $corner -format end -group_path_count 1}
    puts $summary "== $corner"
    puts $summary [string trim $setup]
    puts $summary [string trim $hold]
}
puts $summary "before_worst_slack_ps $before_setup"
puts $summary "before_tns_ps $before_tns"
puts $summary "before_worst_hold_slack_ps $before_hold"
puts $summary "worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts $summary "worst_hold_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
close $summary
report_design_area
