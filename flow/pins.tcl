source $::env(FLOW_DIR)/load.tcl
load_stage macros
source $::env(BUILD_DIR)/floorplan/plan.tcl

# PINS
# All ports sit on the south edge in the order of the pin list, clk_core in the middle.
set block [ord::get_db_block]
set placed 0
foreach {name x} $pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.48} -force_to_die_boundary
  incr placed
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "the pin list places $placed of the $ports ports"
}
save_stage pins
