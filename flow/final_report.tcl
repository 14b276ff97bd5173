source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]

set folder $::env(FLOW_STAGE_DIR)
read_extracted_parasitics $folder

# REPORTS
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
puts $summary "worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts $summary "worst_hold_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
close $summary
report_design_area
