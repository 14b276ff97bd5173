# Draws the routed design to a PNG. Run by openroad -gui with QT_QPA_PLATFORM=offscreen,
# PICTURE_DEF and PICTURE_OUT set.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh on M8 and M9 and the signal wires cover the whole core and would hide the
# cells and macros. The clock nets stay, so the tree shows over the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false

# A fresh session has no window size yet, so the image is given the die as its area. Below
# about 2,000 pixels across, the standard cells are too small to be drawn at all.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 2000 $::env(PICTURE_OUT)
