source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)

set folder $::env(FLOW_VIEWS_DIR)
set corner [lindex $flow_corners 0]

# CONSTRAINTS AND WIRES
# As in the flow's own reading of the routed block, but from the constraints file that the
# view is made for.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
set_propagated_clock [all_clocks]
read_spef $folder/${design}_$corner.spef

# VIEW
if {[info exists ::env(FLOW_VIEWS_MODE)]} {
    write_sdc $folder/${design}_$::env(FLOW_VIEWS_MODE).sdc
} else {
    write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
}
