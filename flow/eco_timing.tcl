source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1

# CONSTRAINTS AND WIRES
# One mode a session, as sign-off times them. The layer RC is the updated one; the wires
# themselves come from the SPEF that the ECO extracted with the updated rules.
read_sdc $::env(ECO_SDC)
source $::env(ECO_KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# READING
# Setup is read at SS and hold at FF. Each failing endpoint is listed with its startpoint, so
# that misses can be sorted by unit and path kind.
set folder $::env(FLOW_STAGE_DIR)
set summary [open $folder/timing.txt w]
foreach {corner check} {SS max FF min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set scene [sta::find_scene $corner]
    puts $summary "${kind}_worst_slack_ps $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]"
    report_checks -path_delay $check -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -format summary > $folder/${kind}_failing.txt
    report_checks -path_delay $check -corner $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        > $folder/${kind}_paths.txt
}
report_check_types -max_slew -max_capacitance -violators > $folder/electrical.txt
puts $summary "slew_violators [sta::max_slew_violation_count]"
puts $summary "capacitance_violators [sta::max_capacitance_violation_count]"
close $summary
