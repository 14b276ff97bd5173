set platform $::env(PLATFORM_DIR)
set_thread_count $::env(POWER_THREADS)

# TECHNOLOGY AND LIBRARIES
# Power is read at the typical corner, the only one the SRAM macros have.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLIST, CONSTRAINTS AND WIRES
read_verilog $::env(POWER_NETLIST)
link_design mirepoix_txs
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set macros [get_cells -filter "ref_name =~ fakeram*"]
report_worst_slack -max

# WINDOWS
# The session is started beside the simulation and waits here until the activity files are
# complete, so that reading and timing the block costs no time of its own.
set waited 0
while {![file exists $::env(POWER_READY)]} {
    if {$waited >= $::env(POWER_WAIT_S)} {
        error "no activity files after $waited s"
    }
    after 5000
    incr waited 5
}

# Each window annotates the same pins, so a second file replaces every value of the first.
foreach {name saif} $::env(POWER_WINDOWS) {
    set started [clock seconds]
    sta::redirect_file_begin $::env(POWER_OUT)/$name.power.txt
    sta::report_line "== annotation"
    read_saif -scope dut $saif
    report_activity_annotation
    sta::report_line "== design"
    report_power -digits 6
    sta::report_line "== sram"
    report_power -instances $macros -digits 6
    sta::redirect_file_end
    puts "window $name [expr {[clock seconds] - $started}] s"
}
