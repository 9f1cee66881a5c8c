# Options of the layout tool's own for the functional ECO's setup repair.

# Only the cells of the paths that miss change, by size and threshold voltage, and no cell moves.
set eco_setup_repair_options {-few_cells -skip_cell_moves}
