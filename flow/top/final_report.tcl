# The platform gives M8 and M9 no resistance, which stops the drop analysis of the grid.
# These are the platform's extraction rules for them.
set_layer_rc -layer M8 -resistance 8.44e-03
set_layer_rc -layer M9 -resistance 8.89e-03
