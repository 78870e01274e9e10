# Resistance of the grid's top layers, from the kit's extraction rules
# The platform gives M8 and M9 none, which stops the flow's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
