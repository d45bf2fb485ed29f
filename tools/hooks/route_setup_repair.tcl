# Steps that change a few cells at a time, with no remapping of logic and
# no cell moved, so that the global route keeps its room.
lappend setup_repair_options -few_cells -skip_remap -skip_cell_moves
