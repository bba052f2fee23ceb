# SUPPLY MESH LAYERS
# The platform gives M8 and M9 no resistance, and the final report's supply analysis stops on the
# mesh without it (PSM-0021). The values are the kit's extraction rules for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
