# Reads the final layout at the slow corner alone, as sign-off does, and lists the setup slack
# of every clock gate's enable with the unit that the gate clocks and the path's start.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(GATES_FINAL)/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
read_spef $::env(GATES_FINAL)/$::env(TOP).spef

# UNIT OF A GATE
# The unit is read from the registers behind the gate, through any buffers there
proc gate_unit {inst} {
  if {[string match "*_clock_gate.u_icg" [$inst getName]]} {
    return "unit gates"
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match "BUF*" $master]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      set name [string map {\\ ""} [$load getName]]
      if {[regexp {^g_lane\[(\d+)\]\.u_lane} $name -> lane]} { return "lane$lane" }
      if {[regexp {^(u_\w+?)[._]} $name -> unit]} { return [string map {u_ ""} $unit] }
      return top
    }
  }
  return none
}

set block [ord::get_db_block]
set pins {}
set units [dict create]
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  lappend pins "[string map {[ \\[ ] \\]} [string map {\\ ""} $name]]/ENA"
  dict set units [string map {\\ ""} $name] [gate_unit $inst]
}
if {[llength $pins] == 0} {
  error "the layout holds no clock gate"
}

# PATHS
# One path for each enable, with the worst start point
set out [open $::env(GATES_OUT) w]
puts $out "slack_ps\tunit\tgate\tstartpoint"
set worst [dict create]
set timed 0
foreach path [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property [get_property $path endpoint] full_name]
  set gate [string map {\\ ""} [string range $end 0 end-4]]
  set start [get_property [get_property $path startpoint] full_name]
  set slack [get_property $path slack]
  set unit [dict get $units $gate]
  puts $out "[format %.1f $slack]\t$unit\t$gate\t$start"
  if {[string match {u_sequencer*} $start]} {
    set origin "from the sequencer"
  } elseif {[get_ports -quiet $start] ne ""} {
    set origin "from a port"
  } else {
    set origin "from elsewhere"
  }
  foreach key [list $unit $origin] {
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $gate $start]
    }
  }
  incr timed
}
close $out

# SUMMARY
puts "GATE ENABLES gates [llength $pins] timed $timed"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack gate start
  puts [format "GATE ENABLES %s worst %.1f ps at %s from %s" $key $slack $gate $start]
}
if {$timed != [llength $pins]} {
  error "[expr {[llength $pins] - $timed}] clock gate enables have no timed path"
}
set handle [open $::env(GATES_OUT)]
set late [llength [lsearch -all -inline -regexp [split [read $handle] "\n"] {^-}]]
close $handle
if {$late > 0} {
  error "$late clock gate enables miss their setup check at SS"
}
