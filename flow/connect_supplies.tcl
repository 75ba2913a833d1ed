# -----------------------------------------------------------------------------
# connect_supplies.tcl
# Supply pins of cells added since the grid
# -----------------------------------------------------------------------------

# Buffers, ties and clock cells added after the grid have open supply pins
# until the stored connection rules are applied again
global_connect
