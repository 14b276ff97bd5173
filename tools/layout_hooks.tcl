# laypnr settings that stock OpenROAD lacks, sourced by flow/setup.tcl after the constraints.

# Timing, repairs and reports aim at the sign-off reading of the same layout, which times the
# Liberty tables on extracted wires with no crosstalk (coupling 1, no stack or share factors).
# The default factors read the routed block 390 ps short where that reading gives 7 ps, and
# sent repair after phantom setup and hold misses with 10,000 hold buffers. The port delays
# are fixed budgets of the neighbours, not shares of the period, so they must not grow with a
# missed clock (-ports 0).
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0

# Where some paths cannot meet the clock, repair still closes the others instead of stopping
# early on the worst ones.
set_opt_config -close_reachable 1

# Estimates on placed cells and global routes foretell the extraction that the routed block
# and sign-off get, from the same rules file, so that the clock tree is balanced and the
# repairs are made on the wires that routing will give.
set_extraction_rules_file -flow [expr {[info exists ::env(FLOW_EXTRACTION_RULES)]
    ? $::env(FLOW_EXTRACTION_RULES) : "$::platform/rcx_patterns.rules"}]
