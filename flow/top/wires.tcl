# Top wire values

# The kit gives M8 and M9 no resistance, which stops the grid analysis: use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Price signal wires on the middle layers
# The global route of the top put about two thirds of its wire on M4 and above, and the long nets that set
# the top's timing go there, while the platform's default was fitted on small blocks whose wires stay low.
set_wire_rc -signal -layers $estimate_layers
