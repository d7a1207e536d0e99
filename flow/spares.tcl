source $::env(FLOW_DIR)/load.tcl
load_stage global_place
source $::env(BUILD_DIR)/floorplan/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reports [stage_dir spares]
file mkdir $reports

# FREE ROWS
# The cluster sites are worked out from the rows, the cells that are already fixed (taps, macros,
# the port registers over the pin field) and the row that the clock gates take north of the clock
# pin in the repair stage.
proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

set sites [open $reports/sites.txt w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $sites "ROW [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$row getOrient]"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  puts $sites "KEEPOUT [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set gate_y [expr {[lindex $core_area 1] + $::env(CLOCK_GATE_RISE)}]
puts $sites "KEEPOUT clock_gate_row [expr {$root_x - 8.0}] [expr {$gate_y - 0.27}] [expr {$root_x + 8.0}] [expr {$gate_y + 0.54}]"
set spare_masters [lmap item $::env(SPARE_MIX) { lindex [split $item :] 1 }]
foreach name [lsort -unique [concat $spare_masters $::env(SPARE_TIE)]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  puts $sites "MASTER $name [microns [$master getWidth]]"
}
close $sites

# Standard-cell area of the placed design, taps left out
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# CLUSTER SITES
puts [exec python3 $::env(FLOW_DIR)/spares.py --sites $reports/sites.txt --plan $::env(BUILD_DIR)/floorplan/plan.json \
  --mix {*}$::env(SPARE_MIX) --tie $::env(SPARE_TIE) --distance $::env(SPARE_DISTANCE) --prefix $::env(SPARE_PREFIX) \
  --cell-area $cell_area --tcl $reports/clusters.tcl --json $reports/spares.json]
source $reports/clusters.tcl

# SPARE CELLS
# Every input of a cluster's row is tied low by that row's tie cell, the flops' clock pins
# too until the clock tree stage hangs them on a leaf of the tree. Outputs stay open. The
# cells, the ties and their nets are kept from the repairs, and the placement status FIRM keeps
# them where they are through every later legalisation.
set created 0
foreach cell $spare_cells {
  lassign $cell name master_name x y orient net_name role
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create spare $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {$role eq "tie" && [$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {$role eq "load" && [$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  incr created
}
foreach net [$block getNets] {
  if {[string match "$::env(SPARE_PREFIX)*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells: $created"

global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage spares
