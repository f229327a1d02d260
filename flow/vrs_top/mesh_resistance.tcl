# MESH LAYERS
# Resistance from the extraction rules. No signal routes on these layers, so
# they take M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4703e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4703e-1
