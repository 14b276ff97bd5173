source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]

set folder $::env(FLOW_STAGE_DIR)
set kit $::env(ECO_KIT_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# KIT UPDATE
# The release 1.0 database was made with the kit update, whose RC, extraction rules and banned
# cells stay in force.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set banned_file [open $kit/banned_cells.txt]
set banned_cells [split [string trim [read $banned_file]] "\n"]
close $banned_file
if {[llength $banned_cells] == 0} {
    error "no banned cells in $kit/banned_cells.txt"
}
set_dont_use $banned_cells

# FIND THE PATCH'S NETS
proc only_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern, where exactly one is expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_scan_in {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]}]
}

# Every register of the netlist has only QN, so each net below carries the register's
# complement.
set victim_registers {
    u_hotset.victim_empty_valid$*
    u_hotset.victim_blocked_valid$*
    u_hotset.victim_round_valid$*
}
set victim_nets {}
foreach pattern $victim_registers {
    lappend victim_nets [pin_net [only_inst $pattern] QN]
}
set request_pending_n [pin_net [only_inst {u_context.request_pending$*}] QN]
set evict_close_n [pin_net [only_inst {u_context.evict_close$*}] QN]
set cfg_done_n [pin_net [only_inst {u_context.cfg_done$*}] QN]
set reset_register [only_inst {u_core_reset_sync.second_stage$*}]

# The new gates are placed where the loads of the three victim flags and the request flag are.
set points {}
foreach net [concat $victim_nets [list $request_pending_n $evict_close_n $cfg_done_n]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_in $iterm]} {
            lappend points [inst_center [$iterm getInst]]
        }
    }
}
set sum_x 0
set sum_y 0
foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
puts "eco_apb: [llength $points] load pins, centre at $target"

# The new register hangs on the clock leaf of the nearest context register, and joins the scan
# chain in front of that register.
set nearest ""
foreach inst [$block getInsts] {
    if {![string match u_context.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set reach [distance [inst_center $inst] $target]
    if {$nearest eq "" || $reach < $nearest_reach} {
        set nearest $inst
        set nearest_reach $reach
    }
}
set clock_net [pin_net $nearest CLK]
set scan_enable_net [pin_net $nearest SE]
set scan_from_net [pin_net $nearest SI]
puts "eco_apb: clock leaf [$clock_net getName] and scan position from [$nearest getName]"

# The core reset, taken where its buffer tree ends nearest to the target: the tree is followed
# through buffers and inverters from the synchronizer's QN, keeping count of the inversions.
set reset_net ""
set frontier [list [list [pin_net $reset_register QN] 1]]
while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    if {!$inverted} {
        set driver [$net getFirstOutput]
        set reach [distance [inst_center [$driver getInst]] $target]
        if {$reset_net eq "" || $reach < $reset_reach} {
            set reset_net $net
            set reset_reach $reach
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} [$master getName]]} {
            continue
        }
        set output [pin_net [$iterm getInst] Y]
        set next [expr {[string match INV* [$master getName]] ? !$inverted : $inverted}]
        lappend frontier [list $output $next]
    }
}
if {$reset_net eq ""} {
    error "no net of the core reset found"
}
puts "eco_apb: core reset from [$reset_net getName]"

# TIMING BEFORE
remove_fillers
array set frozen {}
foreach inst [$block getInsts] {
    set frozen([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
global_route -start_incremental

# THE PATCH
# evict_turn takes 0 when an eviction starts and 1 after a response, and the three victim flags
# reach the context's choice only while a waiting request does not have the turn:
#   evict_turn_next = core_rst_n & ~evict_close & (cfg_done | evict_turn)
#   victim_n        = victim_n_register | (~evict_turn & request_pending)
proc new_inst {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lassign $::target x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

# The clock tree's nets are held against repair, and are released only for the connection.
proc join_pin {inst pin net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
}

set touched [list $clock_net $scan_from_net $scan_enable_net $reset_net $evict_close_n $cfg_done_n \
    $request_pending_n]

set turn [new_inst SDFHx1_ASAP7_75t_R eco_apb_evict_turn_reg]
set turn_n [new_net eco_apb_evict_turn_n]
set turn_set [new_net eco_apb_turn_set]
set turn_next [new_net eco_apb_turn_next]
join_pin $turn CLK $clock_net
join_pin $turn D $turn_next
join_pin $turn SE $scan_enable_net
join_pin $turn SI $scan_from_net
join_pin $turn QN $turn_n
[$nearest findITerm SI] disconnect
join_pin $nearest SI $turn_n

set set_gate [new_inst NAND2x1_ASAP7_75t_R eco_apb_turn_set_gate]
join_pin $set_gate A $cfg_done_n
join_pin $set_gate B $turn_n
join_pin $set_gate Y $turn_set

set next_gate [new_inst AND3x1_ASAP7_75t_R eco_apb_turn_next_gate]
join_pin $next_gate A $reset_net
join_pin $next_gate B $evict_close_n
join_pin $next_gate C $turn_set
join_pin $next_gate Y $turn_next

set request_pending [new_net eco_apb_request_pending]
set request_gate [new_inst INVx1_ASAP7_75t_R eco_apb_request_inv]
join_pin $request_gate A $request_pending_n
join_pin $request_gate Y $request_pending

set new_nets [list $turn_n $turn_set $turn_next $request_pending]
set index 0
foreach net $victim_nets name {empty blocked round} {
    set gated [new_net eco_apb_victim_${name}_n]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_in $iterm]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "[$net getName] has no functional load"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    set gate [new_inst AO21x1_ASAP7_75t_R eco_apb_victim_${name}_gate]
    join_pin $gate A1 $turn_n
    join_pin $gate A2 $request_pending
    join_pin $gate B $net
    join_pin $gate Y $gated
    puts "eco_apb: [llength $loads] loads of [$net getName] moved behind [$gate getName]"
    lappend touched $net
    lappend new_nets $gated
}

# PLACEMENT
# Each new cell starts at the centre of the cells that drive its inputs and of those that its
# output drives; two rounds let the new cells that feed each other settle.
proc pin_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend points [inst_center [$driver getInst]]
            }
        } else {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [$other getInst] ne $inst} {
                    lappend points [inst_center [$other getInst]]
                }
            }
        }
    }
    return $points
}

foreach round {1 2} {
    foreach inst [$block getInsts] {
        if {![string match eco_apb_* [$inst getName]]} {
            continue
        }
        set points [pin_points $inst]
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    }
}
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[info exists frozen([$inst getName])] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [lindex $frozen([$inst getName]) 3]
}

# CHANGES
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists frozen($name)] || [lindex $frozen($name) 0] ne [[$inst getMaster] getName]
        || [$inst getLocation] ne [lindex $frozen($name) 1] || [$inst getOrient] ne [lindex $frozen($name) 2]} {
        lappend changed $inst
        puts "eco_apb: changed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}

# ROUTING
# Only the nets that the patch touched lose their wires and are routed again.
set rerouted 0
foreach net [concat $touched $new_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_apb: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# RESULTS
save_stage $folder final
write_verilog $folder/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $folder/after.spef
read_spef $folder/after.spef
set summary [open $folder/eco.txt w]
puts $summary "changed_cells [llength $changed]"
puts $summary "nets_rerouted $rerouted"
puts $summary "after_worst_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "after_worst_hold_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
close $summary
file delete $folder/setup_paths_eco.txt $folder/hold_paths_eco.txt
set eco_ends [concat [get_pins eco_apb_evict_turn_reg/D] [get_pins eco_apb_victim_*_gate/Y]]
foreach end $eco_ends {
    report_checks -path_delay max -through $end >> $folder/setup_paths_eco.txt
    report_checks -path_delay min -through $end >> $folder/hold_paths_eco.txt
}

if {[file size $folder/route_drc.rpt] > 0} {
    error "detailed routing left violations, listed in $folder/route_drc.rpt"
}
