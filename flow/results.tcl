set both_corners 1
source $::env(FLOW_DIR)/load.tcl
read_db [stage_dir final]/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
read_spef -corner slow [stage_dir final]/$::env(TOP).spef
read_spef -corner fast [stage_dir final]/$::env(TOP).spef

set reports [stage_dir results]
file mkdir $reports
set out [open $reports/results.rpt w]

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/check_setup.rpt

# An endpoint that check_setup lists is still bounded when a set_max_delay gives it a slack, as
# on the reset synchronizer's first stage.
set unbounded 0
set listing [open $reports/check_setup.rpt]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] eq "INF" || [get_property $pin slack_max] > 1e20} {
      incr unbounded
      puts "unbounded endpoint $name"
    }
  }
}
close $listing
puts $out "RESULT unbounded_endpoints $unbounded"

# SLACK
foreach corner {slow fast} {
  puts $out "RESULT setup_slack_$corner [format %.2f [worst_slack -max -corner $corner]]"
  puts $out "RESULT hold_slack_$corner [format %.2f [worst_slack -min -corner $corner]]"
}

# PLACEMENT AND MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr outside
    }
  }
}
puts $out "RESULT unplaced_instances $unplaced"
puts $out "RESULT macros_outside_die $outside"
set placement_errors [catch {check_placement -verbose} message]
puts $out "RESULT placement_check_failed $placement_errors"

# SUPPLIES
foreach net {VDD VSS} {
  set grid_errors [catch {check_power_grid -net $net} message]
  puts $out "RESULT grid_${net}_failed $grid_errors"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts $out "RESULT unconnected_supply_pins $floating"

# ROUTING
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $out "RESULT unrouted_nets $unrouted"
close $out
