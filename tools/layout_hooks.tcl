# laypnr settings that stock OpenROAD lacks, sourced by flow/setup.tcl after the constraints.

# Timing, repairs and reports aim at the sign-off reading of the same layout.
set_signoff_aim

# Where some paths cannot meet the clock, repair still closes the others instead of stopping
# early on the worst ones.
set_opt_config -close_reachable 1
