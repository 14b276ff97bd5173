# Sourced by the placement stage after the first global placement. Chains 0 to 15 hold the
# scan flops on clk, cut by position into 16 strips of equal count from west to east; chain
# 16 holds those on pclk. Each chain goes south down the west half of its strip and back north
# up the east half, so that it starts and ends near its pins on the north edge.

set block [ord::get_db_block]

# The port at the root of a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_out"]
        $iterm connect $net
    }
    return $net
}

# SCAN FLOPS BY CLOCK
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not clk or pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $port [list $x $y $inst]
}

# CHAIN ORDER
set chains {}
set core_flops [lsort -integer -index 0 [dict get $by_clock clk]]
set strips 16
for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $strips}]
    set last [expr {($chain + 1) * [llength $core_flops] / $strips - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [lsort -integer -index 0 [dict get $by_clock pclk]]

set chain_lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set strip [lindex $chains $chain]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -index 1 [lrange $strip $half end]]]

    # STITCH
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set flop [lindex $entry 2]
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties the scan output low, through a buffer or straight from a tie cell.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }
    lappend chain_lengths [llength $order]
}

# Tie cells whose last reader was a scan output go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            break
        }
    }
}
puts "scan chains [llength $chains], lengths $chain_lengths"
