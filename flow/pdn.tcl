source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
read_design_constraints

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 and M6 straps as the platform's grid, and an M8 and M9 mesh
# above the signal layers whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Each M8 strap lies in the middle of a gap between M6 pairs, VDD and VSS in neighbouring gaps,
# so that the stacks from the M5 straps up to M8 land between the M6 straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.749
# M9 straps at half the M8 pitch halve the current's way along M8 to the block's pins. Routing
# does not see them, since M9 and its cuts lie above the signal layers.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts above M6 at the default pitch break the V6 spacing rule and the V8 rules, so these
# stacks take a wider cut pitch. Stacks from M6 to M9 made pdngen drop most M6 straps of VDD,
# so the upper mesh is joined from M5 instead. A stack with a single V5 and V6 cut has about
# 20 ohm, which made most of the drop, so each has four rows of cuts (about 7 ohm). The rows
# stand 0.128 um apart, which makes the M6 pads 0.416 um tall, a width of the M6 width table and
# under the 640 nm that the deck allows across the direction of M6 (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.128} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# NORTH EDGE STRAPS
# The last M8 straps lie 14.5 um (VDD) and 20 um (VSS) below the north edge, too far for the M5
# straps to feed the north macros and rows. One more pair lies near that edge, in the gaps
# between the M6 straps like the others.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 164.749 -number_of_straps 1

# MACRO GRIDS
# The SRAMs draw most of the power through their M4 pins, which the core's M5 straps crossed
# only once or twice per net. Each macro gets M5 straps of its own, which replace the core's M5
# and M6 over it, and four-row stacks from each of them to every M8 strap above. The halo is
# 1 um, so that the rails of the rows 2 um from a macro keep their vias to the core's straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.128} -max_rows 4

# The payload macros draw less power per area and form the wall that routes with little to
# spare, so their straps are half as dense.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells {fakeram_256x128} -halo 1.0
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M8} -cut_pitch {0.114 0.128} -max_rows 4

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(FLOW_STAGE_DIR) pdn
