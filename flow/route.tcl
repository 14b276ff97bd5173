source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]

set folder $::env(FLOW_STAGE_DIR)
set period 952.0

# ROUTING LAYERS
# M2 carries the rails' vias and most pin access, so it gives up more of its tracks.
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_global_routing_layer_adjustment $signal_bottom-$signal_top 0.25
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M6 0.15

# M7 PADS OF THE GRID'S STACKS
# The kit's generated M7 to M8 via rule encloses the cuts by 0 on M7, so each stack's M7 pad
# ends flush with its first and last V7 cut, where the DRC deck wants 11 nm on two opposite
# sides (V7.M7.EN.1). The pads keep the cut width, which V6 under them needs (V6.M7.AUX.2),
# and are lengthened by 20 nm at each end, still inside the M8 strap. This is done here and
# not in the grid stage, so that placement and the clock tree stay as they were: made in the
# grid stage, the change moved placement enough to overflow global routing at the payload
# wall, which routes with little to spare.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set extension [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
set pads {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    lappend pads [list $swire [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y - $extension}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y + $extension}]]
                }
            }
        }
    }
}
# The router does not hold signal wires clear of the new pad ends by the M7 end-of-line and
# corner rules, so each end gets a routing blockage as deep as the corner spacing.
set keepout [expr {round(0.075 * [$block getDbUnitsPerMicron])}]
foreach pad $pads {
    lassign $pad swire x1 y1 x2 y2
    odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $y2 NONE
    odb::dbObstruction_create $block $m7 [expr {$x1 - $keepout}] [expr {$y2 - $extension}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]
    odb::dbObstruction_create $block $m7 [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y1 + $extension}]
}
puts "lengthened [llength $pads] M7 pads of the grid's stacks"

# GLOBAL ROUTE
# The route stops with an error on overflow, so detailed routing never starts on a
# congested die.
global_route -guide_file $folder/route.guide -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing
report_wns > $folder/global_route_before_repair.txt
report_tns >> $folder/global_route_before_repair.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3

# Setup repair also takes out buffers, port buffers among them, and those ports get a new one.
mend_port_buffers
detailed_placement
global_route -end_incremental -guide_file $folder/route.guide -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing

# Detailed routing starts only with timing nearly met: a setup miss beyond 2% of the period
# or any hold miss beyond 10 ps is mended at the placement, not by the router.
# FLOW_ROUTE_WITH_MISSES=1 routes all the same, for a layout that is to be judged whole.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $folder/global_route.txt w]
puts $report "setup_wns_ps [format %.1f $setup_slack]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f $hold_slack]"
close $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $folder/global_route_hold_paths.txt
if {$setup_slack < -0.02 * $period || $hold_slack < -10.0} {
    set message "after repair on global routes setup slack is $setup_slack ps and hold slack $hold_slack ps"
    if {![info exists ::env(FLOW_ROUTE_WITH_MISSES)] || $::env(FLOW_ROUTE_WITH_MISSES) ne "1"} {
        error $message
    }
    puts "routing with misses: $message"
}

# DETAILED ROUTE
detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
if {[file size $folder/route_drc.rpt] > 0} {
    error "detailed routing left violations, listed in $folder/route_drc.rpt"
}

# FILL
# Each row gets fillers of every Vt, since a gap takes the implant of the cells beside it.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $folder route
write_verilog $folder/route.v

# REPORTS
read_extracted_parasitics $folder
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
