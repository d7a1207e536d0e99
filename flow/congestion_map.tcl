# OpenROAD's global router on a stage's DEF, with the flow's layers and adjustments, and its
# congestion heat map written out for flow/image.py
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUST_LOW)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_HIGH)
global_route -allow_congestion

# The heat map is filled only when it is rebuilt, and only in the GUI
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
