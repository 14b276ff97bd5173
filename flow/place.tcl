source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
read_design_constraints

set folder $::env(FLOW_STAGE_DIR)
set floorplan_record [open $::env(FLOW_FLOORPLAN_RECORD)]
set band_density [lindex [regexp -inline {band_density (\S+)} [read $floorplan_record]] 1]
close $floorplan_record

# ROUTING LAYERS
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_global_routing_layer_adjustment $signal_bottom-$signal_top 0.25

# KEPT CELLS
# The clock gates are the root gates of the regions and stay as the RTL placed them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Full adders keep a free site on each side, so that the kit update's replacement of each by
# smaller cells fits where it stands.
set_placement_padding -masters [get_lib_cells */FAx1_ASAP7_75t_*] -left 1 -right 1

# The placer aims a little above the density at which the band widths were worked out, so that
# each unit can settle within its band.
set placement_density [expr {min($band_density + 0.10, 0.80)}]

# GAP MOUTH
# The payload write registers and the list walk's payload ports serve macros on both sides of
# the payload wall, so the placer packs them at the east mouth of its gap, where every wire
# through the gap also turns. Routing there did not converge (1,600 violations in a 20 um
# square after six passes), so the global placement holds cells east of the mouth to half the
# room. The legalizer takes no density limit and the taps there are fixed under it, so the
# limit goes once the global placement is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set payload {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|\.)u_pay[0-3]\.} [$inst getName]]} {
        lappend payload [$inst getBBox]
    }
}
set wall_east [tcl::mathfunc::max {*}[lmap box $payload {$box xMax}]]
set south_top [tcl::mathfunc::min {*}[lmap box $payload {$box yMax}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $payload {$box yMin}]]
set gap_middle [expr {($south_top + $north_bottom) / 2}]
set mouth [odb::dbBlockage_create $block $wall_east [expr {$gap_middle - round(15.0 * $dbu)}] \
    [expr {$wall_east + round(25.0 * $dbu)}] [expr {$gap_middle + round(15.0 * $dbu)}]]
$mouth setMaxDensity 50.0

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $placement_density
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $placement_density
odb::dbBlockage_destroy $mouth

# REPAIR
# Every port that switches gets a buffer of its own between it and the logic. Both direction
# flags are given, so that no port with a constrained outside is left out.
buffer_ports -inputs -outputs

# The scan enable fans out to every scan flop and gets its buffer tree here. Setup is repaired
# on legal places: repaired on the global placement, it was lost again in legalization.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# REPAIR ON GLOBAL ROUTES
# The clock tree is built on this placement, so the buffering that the routes need is done
# here, on the wires of a global route, and not after the tree. Left to the route stage, it
# added about 9,800 buffers against a slew that the placement's estimate had not seen, and the
# legalizer then moved 150 to 380 registers in the payload wall's gap 10 to 27 um from their
# clock leaves. The routing layers and their adjustments are those of the route stage.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing
report_wns > $folder/global_route_before_repair.txt
report_tns >> $folder/global_route_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $folder/setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 > $folder/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
set summary [open $folder/summary.txt w]
puts $summary "worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts $summary "scan_en_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]]"
close $summary
report_design_area
report_wns
report_tns

save_stage $folder place
write_verilog $folder/place.v
