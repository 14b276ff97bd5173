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
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts above M6 at the default pitch break the V6 spacing rule and the V8 rules, so these
# stacks take a wider cut pitch. Stacks from M6 to M9 made pdngen drop most M6 straps of VDD,
# so the upper mesh is joined from M5 instead. The M6 pads of those stacks are kept to the
# minimum width: under a 1.6 um M8 strap they grew as tall as the strap, and the deck allows
# M6 at most 640 nm across its direction (M6.W.2). M7 keeps its pads, since at the minimum
# width they no longer enclosed the V7 cuts on two opposite sides (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -min_width_layers {M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins run along M4 inside the macros. The core grid's M5 straps cross them,
# and this grid drops vias from those straps onto the pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(FLOW_STAGE_DIR) pdn
