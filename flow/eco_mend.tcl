source $::env(FLOW_DIR)/load.tcl
read_def $::env(BUILD_DIR)/route/spliced.def
set block [ord::get_db_block]
source $::env(ECO_PLAN)/connections.tcl
set out $::env(BUILD_DIR)/route

# JOINTS
# Where a branch meets its net's old wires the two can overlap or stand too close. The
# detailed router mends those places with every other net held as in the routing session,
# so that no neighbouring wire moves, and with the rebuilt nets kept to the ECO's layers.
source $::env(FLOW_DIR)/eco_hold.tcl
puts "nets held: [hold_others $block $eco_nets]"
source $::env(ECO_NET_LAYERS_TCL)
detailed_route -output_drc $out/mend_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $out/mended.def
