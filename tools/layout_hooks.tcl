# laypnr settings that stock OpenROAD lacks, sourced by flow/setup.tcl after the constraints.

# Timing, repairs and reports aim at the sign-off reading of the same layout. The port delays
# are fixed budgets of the neighbours, not shares of the period, so they must not grow with
# a missed clock (-ports 0): grown, they sent the repair after the tree chasing port paths
# that do not fail.
set_signoff_aim -ports 0

# Where some paths cannot meet the clock, repair still closes the others instead of stopping
# early on the worst ones.
set_opt_config -close_reachable 1
