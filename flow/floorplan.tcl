source flow/setup.tcl

# NETLIST
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_design_constraints

# SCAN FLOPS
source flow/scan_swap.tcl

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
}

# OUTLINE
# The outline is fixed at RTL freeze. There the frozen synthesis's cells with their scan flops
# (12,649 um2) and the macros filled 62% of a core of 3:2, a whole number of rows and sites,
# which any later netlist keeps. The die, which is the outline handed to integration, is 3:2
# as well: it leaves 2.16 um north and south, a common multiple of the row height and the M4
# and M5 track pitches, and the wider margins east and west that the ratio then needs, in
# whole pairs of sites so that the core stays on the M1 and site grids of the die's origin.
set row_height 0.27
set site_width 0.054
set margin_y 2.16
set core_height [expr {644 * $row_height}]
set core_width [expr {4830 * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [expr {round((1.5 * $die_height - $core_width) / 2 / (2 * $site_width)) * 2 * $site_width}]
if {$margin_x < $margin_y} {
    error "a die of 3:2 leaves only $margin_x um east and west of a core of $core_width x $core_height um"
}
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_right + $margin_x}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS BY NAME
proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$name\\." [$inst getName]]} {
            return $inst
        }
    }
    error "no macro instance under $name"
}
proc macro_size {name} {
    set master [[find_macro $name] getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [macro_size u_pay0] wide_width wide_height
lassign [macro_size u_crd0] credit_width credit_height
lassign [macro_size u_lnk0] link_width link_height

# Each wall is a pair of macros flush with the south and north edges, so the core must hold
# two macros with a gap that wires can pass through on M2 to M4. A gap narrower than the two
# halos holds no rows, which the walls do not need: their pins face east and west.
set halo 2.0
set least_wall_gap 2.0
set wall_gap [expr {$core_height - 2 * $wide_height}]
if {$wall_gap < $least_wall_gap} {
    error "a core of $core_height um leaves a gap of $wall_gap um between the walls' macros"
}

# BAND WIDTHS
# Bands west to east: ingress, payload wall, list zone, context wall west, hot set, context
# wall east, builder. Each logic band is as wide as its units' cells need at one density,
# plus the room its own macros and their halos take. Units not named here go to the hot
# set band, which also holds the APB registers, the idle controller and the root gates.
# The ingress band holds the port registers of the west edge. The tail table, allocation and
# append logic of the ingress have one row per hot entry and are matched against the entries
# every cycle, so they are left to the placer between the west ports and the hot set.
set band_units {
    ingress {u_ingress.u_cpl_port u_ingress.u_c2h_port u_ingress.u_wcmd_port u_ingress.u_rel_port}
    list {u_walk}
    builder {u_builder u_ingress.u_win_port}
}
proc band_of {name} {
    set name [string map {\\ {}} $name]
    set band hot
    set matched 0
    dict for {candidate prefixes} $::band_units {
        foreach prefix $prefixes {
            if {[string first "$prefix." $name] == 0 && [string length $prefix] > $matched} {
                set band $candidate
                set matched [string length $prefix]
            }
        }
    }
    return $band
}
set band_area [dict create ingress 0.0 list 0.0 hot 0.0 builder 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set band [band_of [$inst getName]]
        dict set band_area $band [expr {[dict get $band_area $band] + [um2 $master]}]
    }
}

# A macro that faces another macro across a band keeps a channel in front of its pins that
# is wide enough for taps in every row piece and for hold buffers.
set channel 15.0
set wall_width [expr {2 * $wide_width + 0.5 + 2 * $halo}]
set context_wall_width [expr {$wide_width + 2 * $halo}]
set band_macro_area [dict create \
    ingress 0.0 \
    list [expr {4 * ($link_width + $halo) * ($link_height + $halo)}] \
    hot [expr {4 * ($credit_width + 2 * $halo) * ($credit_height + $halo)}] \
    builder 0.0]
set band_least_width [dict create \
    ingress $channel \
    list [expr {2 * ($link_width + $channel) + 0.5}] \
    hot [expr {2 * ($credit_width + 2 * $channel)}] \
    builder $channel]

# The density is that of all cells over all the room that the macros and their halos leave,
# the walls' gaps included. A band that its own cells leave partly empty (the list zone,
# which is as wide as its link macros and their channels need) lends that room to the hot
# set's cells, which take the rest of the width.
set wall_macro_area [expr {(4 * $wide_width + 0.5 + 4 * $halo) * ($wide_height + $halo) * 2}]
set free_area [expr {$core_width * $core_height - $wall_macro_area
    - [dict get $band_macro_area list] - [dict get $band_macro_area hot]}]
set density [expr {$cell_area / $free_area}]
set band_width [dict create]
foreach band {ingress list builder} {
    set width [expr {([dict get $band_area $band] / $density + [dict get $band_macro_area $band]) / $core_height}]
    dict set band_width $band [expr {max($width, [dict get $band_least_width $band])}]
}
dict set band_width hot [expr {$core_width - $wall_width - 2 * $context_wall_width
    - [dict get $band_width ingress] - [dict get $band_width list] - [dict get $band_width builder]}]
set hot_density [expr {[dict get $band_area hot]
    / ([dict get $band_width hot] * $core_height - [dict get $band_macro_area hot])}]
if {$density > 0.75 || [dict get $band_width hot] < [dict get $band_least_width hot]} {
    error "cells need a density of $density, and the hot set $hot_density in a band of [dict get $band_width hot] um"
}

# MACRO PLACEMENT
# Macros are never rotated: R0 has the pins on the west edge, MY on the east edge, and each
# faces the logic it serves. South macros sit on the core's bottom edge and north macros on
# its top edge, lowered onto the M4 track grid of the pins where needed.
set pitch 0.048
proc snap {value} {
    expr {floor($value / $::site_width + 1e-6) * $::site_width}
}
proc place_pair {south north x orientation} {
    lassign [macro_size $south] width height
    set north_y [expr {floor(($::core_top - $height) / $::pitch + 1e-6) * $::pitch}]
    place_macro -macro_name [[find_macro $south] getName] -location [list [snap $x] $::core_bottom] -orientation $orientation
    place_macro -macro_name [[find_macro $north] getName] -location [list [snap $x] $north_y] -orientation $orientation
}

# Macros that stand back to back keep half a micron between them, since each is moved onto
# the track grid of its own pins.
set back_gap 0.5
set x [expr {$core_left + [dict get $band_width ingress] + $halo}]
place_pair u_pay0 u_pay1 $x R0
place_pair u_pay2 u_pay3 [expr {$x + $wide_width + $back_gap}] MY
set list_left [expr {$x + 2 * $wide_width + $back_gap + $halo}]
set list_middle [expr {$list_left + [dict get $band_width list] / 2}]
place_pair u_lnk2 u_lnk3 [expr {$list_middle - $link_width - $back_gap / 2}] R0
place_pair u_lnk0 u_lnk1 [expr {$list_middle + $back_gap / 2}] MY

set x [expr {$list_left + [dict get $band_width list] + $halo}]
place_pair u_ctx0 u_ctx1 $x MY
set hot_left [expr {$x + $wide_width + $halo}]
set hot_right [expr {$hot_left + [dict get $band_width hot]}]
place_pair u_crd0 u_crd1 [expr {$hot_left + $channel}] MY
place_pair u_crd2 u_crd3 [expr {$hot_right - $channel - $credit_width}] R0
place_pair u_ctx2 u_ctx3 [expr {$hot_right + $halo}] R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# BAND REGIONS
# The west port registers and the builder lie at the west and east edges, behind walls of
# SRAMs, and the placer pulls both toward the middle of the block unless their cells are held
# to their bands. The regions are inclusive: other cells may still use the room left in them.
proc band_region {band left right} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($::core_bottom * $::dbu)}] \
        [expr {round($right * $::dbu)}] [expr {round($::core_top * $::dbu)}]
    set group [odb::dbGroup_create $block "${band}_cells"]
    $region addGroup $group
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [band_of [$inst getName]] eq $band} {
            $group addInst $inst
            incr count
        }
    }
    puts "region $band: $count cells from [format %.2f $left] to [format %.2f $right] um"
}
band_region ingress $core_left [expr {$core_left + [dict get $band_width ingress]}]
band_region builder [expr {$hot_right + 2 * $halo + $wide_width}] $core_right

# PINS
# Each pin is placed where flow/pin_order.csv puts it, on a track of its layer. The file is
# written for one outline, so the floorplan stops on a pin whose die edge is not this die's
# own, on a port that the file leaves out or names twice, and on a pin that its placement
# moved.
set die_top [expr {$core_top + $margin_y}]
set die_edges [dict create west 0.0 east $die_width north $die_top]
set pin_rows [dict create]
set pin_file [open flow/pin_order.csv]
foreach line [lrange [lsearch -all -inline -not -regexp [split [read $pin_file] \n] {^#|^$}] 1 end] {
    lassign [split $line ,] port edge layer position die_edge
    if {[dict exists $pin_rows $port]} {
        error "flow/pin_order.csv names port $port twice"
    }
    if {abs($die_edge - [dict get $die_edges $edge]) > 1e-6} {
        error "flow/pin_order.csv puts $port on the $edge edge at $die_edge um, where this die's is at [dict get $die_edges $edge] um"
    }
    dict set pin_rows $port [list $edge $layer $position]
    switch $edge {
        west - east {set location [list $die_edge $position]}
        north {set location [list $position $die_edge]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}
close $pin_file

foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![dict exists $pin_rows $port]} {
        error "flow/pin_order.csv has no pin for port $port"
    }
    lassign [dict get $pin_rows $port] edge layer position
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge eq "north"} {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$along != round($position * $dbu)} {
        error "port $port lies at [expr {$along / double($dbu)}] um along the $edge edge, not at $position um"
    }
}
foreach port {clk pclk rst_n presetn} {
    lassign [dict get $pin_rows $port] edge layer position
    if {$position < $hot_left || $position > $hot_right} {
        error "port $port stands at $position um, outside the hot set from $hot_left to $hot_right um"
    }
}
puts "pins: [dict size $pin_rows] placed from flow/pin_order.csv"

# TAPS
# Rows stop 2 um short of the macros, which keeps cells clear of the macro edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# RECORD
set folder $::env(FLOW_STAGE_DIR)
file mkdir $folder
set record [open $folder/floorplan.txt w]
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "die_width_um [format %.3f $die_width]"
puts $record "die_height_um [format %.3f $die_height]"
puts $record "core_width_um [format %.3f $core_width]"
puts $record "core_height_um [format %.3f $core_height]"
puts $record "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $record "band_density [format %.4f $density]"
puts $record "hot_band_density [format %.4f $hot_density]"
puts $record "halo_um $halo"
puts $record "channel_um $channel"
puts $record "wall_gap_um [format %.2f $wall_gap]"
dict for {band width} $band_width {
    puts $record "band_${band}_um [format %.2f $width] cells_um2 [format %.1f [dict get $band_area $band]]"
}
close $record
puts [read [open $folder/floorplan.txt]]

save_stage $folder floorplan
