set both_corners 1
source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reports [stage_dir eco]
file mkdir $reports

# START
# The start is the routed 1.0 database after its hold repair and before fill. The constraints
# are read again after each extraction, so that the port budgets' reference pin is chosen on
# the extracted wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/before.spef
read_spef -corner slow $reports/before.spef
read_spef -corner fast $reports/before.spef
read_sdc $::env(SDC_FUNC)
report_checks -path_delay max -corner slow -to [get_ports m_axis_tdata*] -format end -group_path_count 5 -endpoint_path_count 1 > $reports/egress_before.rpt
puts "before: setup [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"
set start_cells [llength [$block getInsts]]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# The port buffer of a port, and the net at its input
proc port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no cell drives port $port"
}

global_route -start_incremental

# DATA GATES
# Each data bit passes an AND gate between the net that reaches its port buffer and the buffer,
# placed at the buffer. The register's own net keeps its other loads. The port buffers are
# don't-touch, which is lifted only while the buffer's input is moved.
set gate_master [$db findMaster $::env(ECO_GATE)]
set gates {}
set touched {}
for {set bit 0} {$bit < 128} {incr bit} {
  set buffer [port_buffer "m_axis_tdata\[$bit\]"]
  set buffer_input [$buffer findITerm A]
  set data_net [$buffer_input getNet]
  set gate [odb::dbInst_create $block $gate_master eco_tdata_gate_$bit]
  set gated_net [odb::dbNet_create $block eco_tdata_$bit]
  $buffer setDoNotTouch 0
  $buffer_input disconnect
  [$gate findITerm A] connect $data_net
  [$gate findITerm Y] connect $gated_net
  $buffer_input connect $gated_net
  $buffer setDoNotTouch 1
  lassign [location $buffer] x y
  place_at $gate $x $y
  lappend gates [list $x $gate]
  lappend touched $data_net $gated_net
}

# VALID FANOUT
# The valid register has only an inverted output, which drives the inverter in front of its
# port buffer and the register's internal loads. The gates' valid signal is taken from that
# inverted output through an inverter of their own, so the output gains one pin and the slow
# edge of the shared inverter stays off the gates' path. The gates are split by x
# into groups, each driven by a buffer at the group's centre.
set valid_buffer [port_buffer m_axis_tvalid]
set valid_net [[$valid_buffer findITerm A] getNet]
set valid_inverter {}
foreach iterm [$valid_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set valid_inverter [$iterm getInst]
  }
}
if {$valid_inverter eq "" || ![string match INV* [[$valid_inverter getMaster] getName]]} {
  error "the net in front of the m_axis_tvalid port buffer is not driven by an inverter"
}
set inverted_net [[$valid_inverter findITerm A] getNet]
set root [odb::dbInst_create $block [$db findMaster $::env(ECO_VALID_ROOT)] eco_tvalid_root]
set root_net [odb::dbNet_create $block eco_tvalid]
[$root findITerm A] connect $inverted_net
[$root findITerm Y] connect $root_net
lappend touched $inverted_net $root_net

set buffer_master [$db findMaster $::env(ECO_VALID_BUFFER)]
set gates [lsort -integer -index 0 $gates]
set group_size [expr {128 / $::env(ECO_VALID_GROUPS)}]
for {set group 0} {$group < $::env(ECO_VALID_GROUPS)} {incr group} {
  set leaf [odb::dbInst_create $block $buffer_master eco_tvalid_leaf_$group]
  set leaf_net [odb::dbNet_create $block eco_tvalid_$group]
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm Y] connect $leaf_net
  set sum_x 0.0
  set sum_y 0.0
  foreach entry [lrange $gates [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {
    set gate [lindex $entry 1]
    [$gate findITerm B] connect $leaf_net
    lassign [location $gate] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / $group_size}]
  set y [expr {$sum_y / $group_size}]
  place_at $leaf $x $y
  lappend touched $leaf_net
}

# The root stands at the valid register, so the long wire to the groups hangs on the root
# and not on the register's weak output
foreach iterm [$inverted_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [location [$iterm getInst]] x y
    place_at $root $x $y
  }
}

# LEGALISATION
# Every cell of the start is locked, so only the new cells move to free sites
set added {}
set targets {}
foreach inst [$block getInsts] {
  if {[string match eco_t* [$inst getName]]} {
    lappend added $inst
    dict set targets [$inst getName] [location $inst]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set farthest 0.0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] target_x target_y
  lassign [location $inst] x y
  set farthest [expr {max($farthest, (abs($x - $target_x) + abs($y - $target_y)) / double($dbu))}]
}
puts "cells added: [llength $added], [expr {[llength [$block getInsts]] - $start_cells}] more than the start"
puts "farthest legalisation move of a new cell: [format %.2f $farthest] um"

# ROUTING
# Every net that meets a new cell loses its wires and is routed again
set nets {}
foreach net $touched {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/after.spef
read_spef -corner slow $reports/after.spef
read_spef -corner fast $reports/after.spef
read_sdc $::env(SDC_FUNC)
report_checks -path_delay max -corner slow -to [get_ports m_axis_tdata*] -format end -group_path_count 5 -endpoint_path_count 1 > $reports/egress_after.rpt
report_checks -path_delay max -corner slow -to [get_ports m_axis_tdata*] -format full_clock_expanded -fields {fanout cap slew} >> $reports/egress_after.rpt
report_checks -path_delay min -corner fast -to [get_ports m_axis_tdata*] -format full_clock_expanded >> $reports/egress_after.rpt
puts "after: setup [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"
report_corners $reports
save_stage eco
