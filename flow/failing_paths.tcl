# Reads a built layout at the slow corner alone, as sign-off does, at the period that PERIOD
# gives, and lists every endpoint that misses its setup check, or comes within PATHS_MARGIN ps of
# it, with the start of its worst path
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PATHS_FINAL)/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
read_spef $::env(PATHS_FINAL)/$::env(TOP).spef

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
