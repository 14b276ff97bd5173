source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]

set folder $::env(FLOW_STAGE_DIR)
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics $folder
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/setup_paths_before.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $folder/hold_paths_before.txt

# REPAIR
# Only what misses is repaired: a setup repair on a block that meets setup gives slack back
# for area and resized 53,000 cells. The fillers make way for the new and resized cells, and
# the nets that the repair touched are routed again from their new global routes. Cells
# change only within their footprint and no logic is rebuilt, so the wiring of the rest holds.
# Hold is repaired below 5 ps as well, since sign-off read a scan link 4 ps worse than this
# reading (-0.5 ps against +3.6 ps). Slew is repaired where a pin is over its limit: setup
# repair's buffer chains came out of routing with an input 17 ps over it at SS.
set hold_floor 5.0
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_misses [regexp -all -line {VIOLATED} $slew_report]
set repaired [expr {$before_setup < 0 || $before_hold < $hold_floor || $slew_misses > 0}]
if {$repaired} {
    remove_fillers
    global_route -start_incremental
    if {$slew_misses > 0} {
        repair_design -match_cell_footprint
    }
    if {$before_setup < 0} {
        repair_timing -setup -setup_margin 2 -match_cell_footprint -skip_pin_swap
    }
    if {$before_hold < $hold_floor} {
        repair_timing -hold -hold_margin [expr {$hold_floor + 1.0}] -match_cell_footprint
    }
    mend_port_buffers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
    filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $folder final
write_verilog $folder/final.v

# REPORTS
# Timing in this session after the incremental route read 25 ps better on hold than a fresh
# reading of the written result, so the final figures come from flow/final_report.tcl.
set summary [open $folder/repair.txt w]
puts $summary "before_worst_slack_ps $before_setup"
puts $summary "before_tns_ps $before_tns"
puts $summary "before_worst_hold_slack_ps $before_hold"
puts $summary "before_slew_misses $slew_misses"
puts $summary "repaired $repaired"
close $summary
report_design_area
