source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]

set folder $::env(FLOW_STAGE_DIR)
set kit $::env(ECO_KIT_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# KIT UPDATE
# The updated layer RC is read over the kit's, and the clock wires take M5's new figures.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

set banned_file [open $kit/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]] "\n"]
close $banned_file
if {[llength $banned_cells] == 0} {
    error "no banned cells in $kit/banned_cells.txt"
}
set_dont_use $banned_cells

# Options of the layout tool that keep its repairs to sizing and buffering, if the make
# target names them.
set repair_options {}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
    set repair_options $eco_repair_options
}

define_process_corner -ext_model_index 0 X
proc extract_updated {name} {
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
    write_spef $::folder/$name.spef
    read_spef $::folder/$name.spef
}

# TIMING BEFORE THE REPAIR
extract_updated before
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $folder/setup_paths_before.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $folder/hold_paths_before.txt
with_output_to_variable electrical_report {report_check_types -max_slew -max_capacitance -violators}
set electrical_misses [regexp -all -line {VIOLATED} $electrical_report]

# BANNED INSTANCES
# An XOR2xp5 or XNOR2xp5 becomes the x1 cell of its Vt, which has the same pins. A full or
# half adder has no one-cell equivalent and needs a logic patch, so it stops the ECO.
set banned_instances {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $banned_cells $master] < 0} {
        continue
    }
    if {![regexp {^(XOR2|XNOR2)xp5(_ASAP7_75t_\w+)$} $master]} {
        error "[$inst getName] is a $master, which needs a logic patch"
    }
    lappend banned_instances $inst
}

# REPAIR
# Setup is repaired where it misses, hold below the same 5 ps floor as the routed repair of
# the frozen flow, and slew and capacitance where a pin is over its limit. Repairs change cell
# sizes and add buffers only, and no logic is rebuilt, so that the unchanged cells can be
# held in place. A database that needs none of it is written as it was read.
set hold_floor 5.0
set repaired [expr {$before_setup < 0 || $before_hold < $hold_floor || $electrical_misses > 0
    || [llength $banned_instances] > 0}]
set changed {}
set rerouted 0
if {$repaired} {
    # Every cell is recorded with its master, place and status, so that after the repair the
    # unchanged ones can be locked and the changes listed.
    remove_fillers
    array set frozen {}
    foreach inst [$block getInsts] {
        set frozen([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }

    # The clock tree stays as it is: its nets and buffers are held, so that no repair buffers,
    # sizes or reconnects them.
    set clock_cells 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
                set_dont_touch [get_cells [$inst getName]]
                incr clock_cells
            }
        }
    }
    puts "eco: $clock_cells clock tree cells held"

    global_route -start_incremental
    foreach inst $banned_instances {
        regexp {^(XOR2|XNOR2)xp5(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> function suffix
        replace_cell [get_cells [$inst getName]] ${function}x1$suffix
    }
    if {$electrical_misses > 0} {
        repair_design
    }
    if {$before_setup < 0} {
        repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_buffer_removal {*}$repair_options
    }
    if {$before_hold < $hold_floor} {
        repair_timing -hold -hold_margin [expr {$hold_floor + 1.0}] {*}$repair_options
    }
    mend_port_buffers

    # Unchanged cells are LOCKED while the new and resized cells are legalized, then get their
    # own status back. Cells that the legalizer still moved are counted with the changed ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists frozen($name)] || [lindex $frozen($name) 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex $frozen([$inst getName]) 3]
    }
    foreach inst $locked {
        set name [$inst getName]
        if {[$inst getLocation] ne [lindex $frozen($name) 1] || [$inst getOrient] ne [lindex $frozen($name) 2]} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells added, resized or moved"

    # The wires of every net on a changed cell are taken off, so that the router joins their
    # pins where they now stand. The rest of the wiring stays.
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
    }
    puts "eco: wires of $rerouted nets taken off"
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

# TIMING AFTER THE REPAIR
extract_updated after
set summary [open $folder/repair.txt w]
puts $summary "before_worst_slack_ps $before_setup"
puts $summary "before_worst_hold_slack_ps $before_hold"
puts $summary "before_electrical_misses $electrical_misses"
puts $summary "repaired $repaired"
puts $summary "banned_swapped [llength $banned_instances]"
puts $summary "changed_cells [llength $changed]"
puts $summary "nets_rerouted $rerouted"
puts $summary "after_worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "after_worst_hold_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
close $summary
report_design_area

if {$repaired && [file size $folder/route_drc.rpt] > 0} {
    error "detailed routing left violations, listed in $folder/route_drc.rpt"
}
