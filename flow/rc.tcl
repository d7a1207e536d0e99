source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives the mesh layers no resistance, which the drop analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal M2-M7 -clock M4-M7
