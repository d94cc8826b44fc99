# NEW CELLS
# Cells and nets of the change carry this word in front of their own names, apart from the repair rounds' cells.
set change_prefix vote

# TREES
# New registers and the new clock gate join the reset, scan enable and clock nets where these cells of the frozen
# top take them, next to the change in u_config.
set change_references {
    flop {u_config\/threshold\[3\]$_DFF_PN0_}
    gate {u_config\/u_threshold_gate\/u_cell}
}

# REPAIR
# Hold into the new registers gets the margin of the top's own repair, and setup none beyond the constraints.
set change_hold_margin 0.1
set change_setup_margin 0.0

# ROUTING
# Frozen nets with wires within this distance (um) of a rerouted net's pins keep their wires through the route.
set change_held_margin 20
