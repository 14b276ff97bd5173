source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
read_design_constraints

set folder $::env(FLOW_STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# ROOT GATES
# The placer leaves the root gates beside the idle controller that drives their enables. They
# are moved to the row under the clk pin, so that the four regions share only the clock wire
# from the pin and the derate adds skew over the branches below the gates alone.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [[$clock_pin getBBox] xCenter]
set top_row_y [expr {[[$block getCoreArea] yMax] - 2 * round(0.27 * $dbu)}]
set root_gates [lmap name {u_gate_hot u_gate_ctx u_gate_bld u_gate_ing} {$block findInst $name.u_cell}]
set offset [expr {-2 * round(1.0 * $dbu)}]
foreach gate $root_gates {
    $gate setLocation [expr {$clock_x + $offset}] $top_row_y
    $gate setPlacementStatus PLACED
    incr offset [expr {round(1.0 * $dbu)}]
}
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The SRAMs stay on the gated nets while the tree is built. This tree builder hangs them on
# the register tree and balances them with the registers (281 to 297 ps at SS, registers 279
# to 297). Taken off the nets and joined to the tree afterwards, as the stock tree builder
# needs, their taps loaded the context region's trunk and put its registers 40 ps behind the
# others.

# BAND REGIONS
# The legalizer keeps cells outside a group out of the ingress and builder regions, so the
# tree put the leaves of the edge bands' registers in the payload wall's gap and west of the
# east context wall, up to 60 um from their registers: 90 ps of slew, and the west port
# registers 40 ps behind the rest. The groups leave their regions while the tree is built.
set band_links {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        lappend band_links $region $group
        $region removeGroup $group
    }
}

# TREE
# Buffers only, on M5 wires (set_wire_rc in setup). SLVT buffers cut the insertion delay by
# about a tenth against LVT, for a few hundred instances of the SLVT share. The skew bound
# leaves room for the 5% derate, which adds about a tenth of the insertion delay between
# branches of different root gates. The slew aim at SS is held below the TT limit of 60 ps,
# since the builder eases it where rows lack room.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -max_skew 10 -max_sink_slew 50 -no_inverters -no_gate_clones -apply_ndr root_only

# TREE IN THE BANDS
# A clock buffer joins a band's group when it lies wholly inside the band, and only then: the
# tree builder can hand back buffers that already belong to a group wherever they stand.
foreach {region group} $band_links {
    $region addGroup $group
}
set band_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set member_of [$inst getGroup]
    if {$member_of ne "NULL"} {
        $member_of removeInst $inst
    }
    set box [$inst getBBox]
    foreach {region group} $band_links {
        foreach boundary [$region getBoundaries] {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                $group addInst $inst
                incr band_buffers
            }
        }
    }
}
puts "clock buffers in the bands: $band_buffers"
detailed_placement

# TREE IN PLACE
# The repairs on global routes crowd the payload wall's gap and pushed the clock buffers there
# up to 50 um away, which left 74 west port registers 100 ps late once routed. The tree's
# buffers keep their places from here on.
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which the SDC reads
# from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk > $folder/latency_before_repair.txt

# REPAIR
# Setup is judged at SS and hold at FF, both loaded, so that each repair sees the other's
# corner. The SRAM inputs need about 50 ps of hold, which the buffers take from the channel
# in front of their pins.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
set summary [open $folder/summary.txt w]
foreach corner $flow_corners {
    with_output_to_variable latency {report_clock_latency -clock clk -corner $corner}
    puts $summary "== $corner"
    puts $summary [string trim $latency]
    with_output_to_variable setup {report_checks -path_delay max -corner $corner -format end -group_path_count 1}
    with_output_to_variable hold {report_checks -path_delay min -corner $corner -format end -group_path_count 1}
    puts $summary [string trim $setup]
    puts $summary [string trim $hold]
}
puts $summary "worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "worst_hold_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts $summary "tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
close $summary
report_design_area

save_stage $folder cts
