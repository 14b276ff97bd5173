# laypnr settings that stock OpenROAD lacks, sourced by flow/setup.tcl after the constraints.

# Timing, repairs and reports aim at the sign-off reading of the same layout.
set_signoff_aim
