# Read by every stage. The make include exports PLATFORM_DIR, FLOW_THREADS and the stage's
# own paths; the stage scripts name what they read and write.

set design mirepoix_txs
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# TIMING LIBRARIES
# Setup is closed at SS; FF joins for hold once the clock tree is built.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    # The macros have a typical view only, which every corner reads.
    foreach macro $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# The platform's weak cells stay out for timing, as in synthesis, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Signals stay on M2 to M7, and M8 and M9 carry only the power grid.
set signal_bottom M2
set signal_top M7
set clock_bottom M4

# CONSTRAINTS AND WIRES
proc read_design_constraints {} {
    read_sdc constraints/func.sdc
    source $::platform/setRC.tcl

    # The clock tree is built on M5, whose resistance is well under the platform's average.
    set_wire_rc -clock -layer M5

    # Repairs in every stage aim at a slew of 150 ps, well under the libraries' limits. The scan
    # enable's last branches behind the SRAM walls otherwise reach 270 ps, which costs 100 ps of
    # setup time at the port registers. Set in one stage only, the next stage's setup repair
    # sized cells down to the libraries' limits, and the one after bought the slew back with
    # about 3,000 buffers, after the clock tree.
    set_max_transition 150 [current_design]

    # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

    # Settings of the layout tool beyond OpenROAD's own, if the make include names them.
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
    }
}

# EXTRACTED WIRES
# The extraction reaches the timer through a SPEF file, as in sign-off. Handed over directly,
# the same extraction read hold up to 25 ps worse at FF than sign-off did.
proc read_extracted_parasitics {folder} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $folder/extracted.spef
    read_spef $folder/extracted.spef
}

# PORT BUFFERS
# Setup repair takes out buffers where that gains time, port buffers too, and leaves a port
# meeting logic directly. Each such port gets a buffer again: an input in front of the loads
# that are not buffers, an output behind its driver. Tie cells drive the constant outputs and
# are left as they are.
proc mend_port_buffers {} {
    set mended 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set logic_pins {}
        set tied 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match TIE* [$master getName]]} {
                set tied 1
            } elseif {![string match BUF* [$master getName]] && ![$master isBlock]} {
                lappend logic_pins [$iterm getInst]/[[$iterm getMTerm] getName]
            }
        }
        if {$tied || $logic_pins eq {}} {
            continue
        }
        set port [get_ports [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
            set loads [lmap pin $loads {
                expr {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
            }]
            insert_buffer -buffer_cell $::port_buffer_cell -load_pins $loads -buffer_name port_buffer
        } else {
            insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects $port] -buffer_name port_buffer
        }
        incr mended
    }
    puts "mend_port_buffers: $mended ports buffered again"
    return $mended
}
set port_buffer_cell BUFx4_ASAP7_75t_R

# STAGE RESULTS
proc save_stage {folder name} {
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
}

# Instances whose hierarchical name starts with one of the prefixes.
proc instances_under {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first "$prefix." $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
