# Reads back the block's views in a views folder and prints a FAIL line for each one that is
# missing, empty or unreadable, or that disagrees with the netlist's ports. Run by openroad
# with VIEWS_DIR set; the GDS is read by scripts/check_gds.py.

set platform $::env(PLATFORM_DIR)
set folder $::env(VIEWS_DIR)
set design mirepoix_txs
set corners {SS TT FF}
set modes {func shift}
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# FILES
set views [list $design.gds $design.lef $design.v]
foreach corner $corners {
    lappend views ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
    lappend views ${design}_$mode.sdc
}
set present {}
foreach view $views {
    if {![file exists $folder/$view]} {
        fail "$view: missing"
    } elseif {[file size $folder/$view] == 0} {
        fail "$view: empty"
    } else {
        lappend present $view
    }
}
proc present {view} {
    expr {$view in $::present}
}

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set ports {}
if {[present $design.v]} {
    if {[catch {read_verilog $folder/$design.v; link_design $design} message]} {
        fail "$design.v: $message"
    } else {
        set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
        puts "netlist: [llength $ports] ports, [llength [get_cells *]] instances"
    }
}
if {$ports eq {}} {
    fail "no ports to compare the other views with"
}

# ABSTRACT
# Every port has a signal pin, and the supplies are pins on M9 alone.
if {[present $design.lef]} {
    if {[catch {read_lef $folder/$design.lef} message]} {
        fail "$design.lef: $message"
    } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
        fail "$design.lef: no macro $design"
    } else {
        set signal_pins {}
        set supply_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                lappend signal_pins [$mterm getName]
                continue
            }
            lappend supply_pins [$mterm getName]
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            if {[lsort -unique $layers] ne "M9"} {
                fail "$design.lef: supply pin [$mterm getName] on [lsort -unique $layers], not on M9 alone"
            }
        }
        if {[lsort $signal_pins] ne $ports} {
            fail "$design.lef: [llength $signal_pins] signal pins do not match the [llength $ports] ports of the netlist"
        }
        if {[lsort $supply_pins] ne {VDD VSS}} {
            fail "$design.lef: supply pins are {$supply_pins}, not VDD and VSS"
        }
        puts "abstract: [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um,\
            [llength $signal_pins] signal pins, supplies $supply_pins"
    }
}

# TIMING MODELS
# Each corner's model is read by the timer and must hold a pin for every port, and setup and
# hold checks against the clock.
foreach corner $corners {
    set view ${design}_$corner.lib
    if {![present $view]} {
        continue
    }
    if {[catch {read_liberty $folder/$view} message]} {
        fail "$view: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        fail "$view: no cell $design in library ${design}_$corner"
        continue
    }
    set missing [lmap port $ports {
        expr {[get_lib_pins -quiet ${design}_$corner/$design/$port] eq "" ? $port : [continue]}
    }]
    if {$missing ne {}} {
        fail "$view: [llength $missing] ports have no pin, [lindex $missing 0] the first"
    }
    set text [read [set file [open $folder/$view]]]
    close $file
    foreach check {setup_rising hold_rising rising_edge} {
        if {![string match "*timing_type : $check*" $text]} {
            fail "$view: no $check arc"
        }
    }
    puts "timing model $corner: library ${design}_$corner read"
}

# PARASITICS
# Each corner's file must annotate every net of the netlist that has wires.
foreach corner $corners {
    set view ${design}_$corner.spef
    if {![present $view] || $ports eq {}} {
        continue
    }
    if {[catch {read_spef $folder/$view} message]} {
        fail "$view: $message"
        continue
    }
    with_output_to_variable report {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        fail "$view: the annotation report could not be read"
    } elseif {$unannotated > 0} {
        fail "$view: $unannotated drivers without parasitics"
    } else {
        puts "parasitics $corner: every driver annotated"
    }
}

# CONSTRAINTS
foreach mode $modes {
    set view ${design}_$mode.sdc
    if {![present $view] || $ports eq {}} {
        continue
    }
    if {[catch {read_sdc $folder/$view} message]} {
        fail "$view: $message"
        continue
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {clk pclk}} {
        fail "$view: clocks are {$clocks}, not clk and pclk"
    } else {
        puts "constraints $mode: clocks $clocks"
    }
}

puts "views check: [llength $views] views, $failures failures"
exit [expr {$failures > 0}]
