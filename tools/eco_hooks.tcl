# laypnr settings for the kit update's ECO, sourced by flow/eco.tcl after the constraints.

# The ECO may only size cells and add buffers. laypnr's repair_timing also moves cells, places
# a crowded die again, rebuilds logic and copies registers unless told not to: a moved cell
# would be locked where the repair left it and count against the budget, and rebuilt logic or
# a copied register changes the frozen netlist and the clock tree's sinks.
set eco_repair_options {-skip_cell_moves -skip_placing_again -skip_remap -copy_registers off}
