source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)

set folder $::env(FLOW_VIEWS_DIR)
file mkdir $folder

# ABSTRACT
# Every layer that the block uses is closed over the whole die, M8 and M9 too, so the top
# meets the block only at its pins: the signal pins at the edges and the M9 supply straps.
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# PARASITICS
# The kit's extraction rules hold one corner only, so the files of SS, TT and FF carry the
# same resistance and capacitance. Only the cells' Liberty differs between corners. The ECO
# database is extracted with the kit update's rules.
set rules [expr {[info exists ::env(FLOW_EXTRACTION_RULES)] ? $::env(FLOW_EXTRACTION_RULES) : "$platform/rcx_patterns.rules"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
    write_spef $folder/${design}_$corner.spef
}
