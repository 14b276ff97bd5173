# Writes the early and late clock arrival at every register clock pin of clk, at one corner,
# for scripts/check_skew.py. Run by openroad with CHECK_DEF, CHECK_CORNER, CHECK_PARASITICS
# (extracted for a routed DEF, placement otherwise), CHECK_RULES (the extraction rules) and
# CHECK_OUT set.

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

# TECHNOLOGY AND LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND CONSTRAINTS
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "extracted"} {
    # The extraction goes to the timer through a SPEF file, as in sign-off: handed over
    # directly, the same extraction read hold up to 25 ps worse at FF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RULES)
    write_spef $::env(CHECK_OUT).spef
    read_spef $::env(CHECK_OUT).spef
    file delete $::env(CHECK_OUT).spef
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    error "CHECK_PARASITICS is $parasitics, not extracted or placement"
}

# LATENCIES
# Clock gates and SRAMs are no registers of the tree. Each line holds the pin, its early
# arrival and its late arrival in ps, derates included.
set out [open $::env(CHECK_OUT) w]
puts $out "# corner $corner parasitics $parasitics"
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match ICG* $cell] || $cell in $sram_masters} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out "[get_full_name $pin]\t[format %.2f $early]\t[format %.2f $late]"
    incr count
}
close $out
puts "clock latency at $corner: $count register clock pins"
