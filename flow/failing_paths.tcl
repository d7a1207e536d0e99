# Reads a layout at the slow corner alone, as sign-off does, at the period that PERIOD
# gives, and lists every endpoint that misses its setup check, or comes within PATHS_MARGIN ps of
# it, with the start of its worst path
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PATHS_FINAL)/$::env(TOP).odb

# Before the tree the clocks stay ideal
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
puts "clocks: [expr {$::clock_tree_built ? {propagated} : {ideal, no tree built}}]"
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# PARASITICS
# A routed layout has its extraction. A placed layout is routed globally again with the flow's
# layer adjustments, which takes seconds, because the guides that a stage writes carry no
# parasitics.
set stage $::env(PATHS_FINAL)/$::env(TOP)
if {[file exists $stage.spef]} {
  read_spef $stage.spef
  puts "parasitics: extracted ($stage.spef)"
} else {
  set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUST_LOW)
  set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_HIGH)
  global_route
  estimate_parasitics -global_routing
  puts "parasitics: global routes of this run"
}

# FAILING ENDPOINTS
set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps\tstartpoint\tendpoint"
set count 0
set margin [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 0}]
set total 0.0
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f\t%s\t%s" $slack $start $end]
  if {$slack < 0} {
    incr count
    set total [expr {$total + $slack}]
  }
}
close $out

puts [format "FAILING PATHS period %s endpoints %d tns %.1f" $::env(PERIOD) $count $total]
report_worst_slack -max
report_tns -max
