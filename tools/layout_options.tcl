# Options of the layout tool's own, beyond OpenROAD's, that the flow's stages pass on.

# Hold repair pads only the ends that miss the margin.
set hold_repair_options {-hold_missed_only}

# On the routed layout, no cell moves either, so that the routed wires stay.
set routed_hold_repair_options {-hold_missed_only -skip_cell_moves}
