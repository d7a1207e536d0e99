# Reads a built layout at the slow corner alone, as sign-off does, and lists the worst setup slack
# of each input port in mode func to its first register, with the bus bits of a port together.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PORTS_FINAL)/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
read_spef $::env(PORTS_FINAL)/$::env(TOP).spef

# PORTS
# The clock and the ports that the mode holds constant have no data path
set ports [dict create]
foreach port [all_inputs -no_clocks] {
  set port [get_full_name $port]
  set name [regsub {\[\d+\]$} $port ""]
  if {[lsearch -exact $::env(PORTS_SKIP) $name] < 0} {
    dict lappend ports $name $port
  }
}
if {[dict size $ports] == 0} {
  error "the layout has no input port to time"
}

# PATHS
set out [open $::env(PORTS_OUT) w]
puts $out "port\tbits\tslack_ps\tstartpoint\tendpoint"
set missing {}
foreach name [lsort [dict keys $ports]] {
  set bits [dict get $ports $name]
  set paths [find_timing_paths -path_delay max -from [get_ports $bits] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend missing $name
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_property [get_property $path startpoint] full_name]
  set end [get_property [get_property $path endpoint] full_name]
  puts $out "$name\t[llength $bits]\t[format %.1f $slack]\t$start\t$end"
  puts [format "PORT SLACK %s worst %.1f ps from %s to %s" $name $slack $start $end]
}
close $out

puts "PORT SLACK ports [dict size $ports] timed [expr {[dict size $ports] - [llength $missing]}]"
if {[llength $missing] > 0} {
  error "no timed path from [join $missing {, }]"
}
