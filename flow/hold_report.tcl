# Reads the final layout at one corner alone, as sign-off does, and lists the worst hold
# endpoints of one mode with their class.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(HOLD_FINAL)/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(FLOW_DIR)/rc.tcl
read_spef [expr {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne "" ? $::env(HOLD_SPEF) : "$::env(HOLD_FINAL)/$::env(TOP).spef"}]

proc endpoint_class {path} {
  set start [get_property [get_property $path startpoint] full_name]
  set end [get_property $path endpoint]
  set end_name [get_property $end full_name]
  if {[get_ports -quiet $start] ne "" && [string match scan_* $start]} { return scan }
  if {[get_ports -quiet $start] ne "" || [get_ports -quiet $end_name] ne ""} { return port }
  set inst [get_cells -quiet -of_objects $end]
  if {$inst ne "" && [string match fake* [get_property $inst ref_name]]} { return sram }
  if {[string match */SI $end_name] || [string match */SE $end_name]} { return scan }
  return other
}

set out [open $::env(HOLD_OUT) w]
puts $out "slack_ps\tclass\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay min -group_path_count $::env(HOLD_COUNT) -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[get_property $path slack]}]
  puts $out "[format %.1f $slack]\t[endpoint_class $path]\t[get_property [get_property $path startpoint] full_name]\t[get_property [get_property $path endpoint] full_name]"
}
close $out
