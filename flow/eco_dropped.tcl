set both_corners 1
source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START)/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/final
file mkdir $reports
source $::env(ECO_PLAN)/connections.tcl

# START
set insts_before [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# REWIRING
# The spares and the tie nets keep their don't-touch mark, which is lifted only while a pin moves.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
foreach {name pin net_name} $eco_connections {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
    lappend marked $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object kept} $marked {
    $object setDoNotTouch $kept
  }
}

# The nets that lost a pin lose their wires, and the router's incremental mode routes the
# touched nets alone. A net that only gained a pin keeps its wires.
set routed 0
foreach net_name $eco_rebuilt {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name after the rewiring"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "nets routed again: $routed"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"

# NOTHING MOVED
# The ECO adds, removes and moves no cell, and each start cell keeps its place and
# orientation.
if {[llength [$block getInsts]] != $insts_before} {
  error "eco: [llength [$block getInsts]] instances after the ECO, $insts_before before"
}
foreach inst [$block getInsts] {
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {$place ne [dict get $start_places [$inst getName]]} {
    error "eco: [$inst getName] moved from [dict get $start_places [$inst getName]] to $place"
  }
}
puts "cells added 0, removed 0, moved 0"

# FINAL DATABASE
save_stage final
set fillers {}
foreach vt $::env(PNR_VT) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $reports/$::env(TOP).v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$::env(TOP).spef
read_spef -corner slow $reports/$::env(TOP).spef
read_spef -corner fast $reports/$::env(TOP).spef
report_corners $reports
report_cell_usage > $reports/cells.rpt

# THE NEW PATHS
# Every path through a touched net, worst first, at each corner
set eco_report [open $reports/eco_paths.rpt w]
foreach {corner delay} {slow max fast min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $eco_nets] \
                  -group_path_count 40 -endpoint_path_count 1] {
    puts $eco_report [format "%s %s %8.1f %s -> %s" $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $eco_report
puts "eco paths: setup [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"
