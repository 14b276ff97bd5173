# Draws the routed design to a small PNG. Run by openroad -gui with QT_QPA_PLATFORM=offscreen,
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

# The supply mesh covers the whole core on M8 and M9 and would hide the cells and macros.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

save_image -width 900 $::env(PICTURE_OUT)
