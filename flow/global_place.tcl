source $::env(FLOW_DIR)/load.tcl
load_stage scan_swap
source $::env(BUILD_DIR)/floorplan/plan.tcl
set block [ord::get_db_block]

# LANE FENCES
# The lanes are alike, so the placer is free to put any lane's logic under any column, and
# without fences each seed sent another lane into the spine. The bands plan holds each lane's
# own cells to its zone during global placement only. The fences are dropped right after it,
# because the placer keeps every other cell out of them, and buffers that repair puts on lane
# nets later would land outside.
if {$floorplan eq "bands"} {
  set dbu [$block getDefUnits]
  foreach {lane boxes} $lane_zones {
    set region [odb::dbRegion_create $block lane$lane]
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region lane$lane]
    foreach name [dict get $lane_members $lane] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "lane $lane member $name is not in the design"
      }
      $group addInst $inst
    }
    puts "lane $lane fenced: [llength [$group getInsts]] cells"
  }

  # Unfenced, the stream unit's median register slid 31 um east of the pin field in the release
  # 1.6 netlist, with the sequencer in its place, so the unit is held over the pin field too.
  set region [odb::dbRegion_create $block stream]
  lassign [lmap value $stream_zone { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region stream]
  foreach name $stream_members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "stream member $name is not in the design"
    }
    $group addInst $inst
  }
  puts "stream unit fenced: [llength [$group getInsts]] cells in $stream_zone"
}

# PORT REGISTERS
# With the lane fences alone, the stream unit's pull left the port registers up to 84 um from
# their pins, and its own fence is far wider than the pin field. In the bands plan each port
# register is therefore put over its own pin, in the orientation of its row, and stays there for
# the rest of the flow. Each takes the free slot nearest its pin, every other row in columns one
# register wide, to leave room for the port buffers that come later. Released after global
# placement, setup repair had pulled the register of s_axis_tready 19.7 um toward its logic, 28.4
# um from its pin.
proc port_register {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        return [port_register [[$inst findITerm Y] getNet] INPUT]
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[regexp {^(DFF|SDF)} $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        return [port_register [[$inst findITerm A] getNet] OUTPUT]
      }
    }
  }
  return ""
}

set port_registers {}
if {$floorplan eq "bands"} {
  set dbu [$block getDefUnits]
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set row_height 0.27
  set column_width 1.728
  set slot_rows 16
  set register_centre 0.7  ;# about half a scan flop's width
  set field_x0 [lindex $pins 1]
  set field_x1 [lindex $pins end]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set slots {}
  for {set x [expr {$field_x0 - 5.0}]} {$x < $field_x1 + 5.0} {set x [expr {$x + $column_width}]} {
    set site_x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
    for {set row 1} {$row <= 2 * $slot_rows} {incr row 2} {
      lappend slots [list $site_x [expr {$core_y0 + $row * $row_height}]]
    }
  }

  foreach {name pin_x} $pins {
    if {$name eq "clk_core" || [string match "scan_*" $name]} continue
    set bterm [$block findBTerm $name]
    set register [port_register [$bterm getNet] [$bterm getIoType]]
    if {$register eq ""} continue
    set best -1
    set best_distance 1e9
    set index 0
    foreach slot $slots {
      lassign $slot x y
      set distance [expr {abs($x + $register_centre - $pin_x) + $y - $core_y0}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "no slot left over the pin field for the register of $name"
    }
    lassign [lindex $slots $best] x y
    set slots [lreplace $slots $best $best]
    set y_dbu [expr {round($y * $dbu)}]
    $register setOrient [dict get $row_orient $y_dbu]
    $register setLocation [expr {round($x * $dbu)}] $y_dbu
    $register setPlacementStatus FIRM
    lappend port_registers $register
  }
  puts "port registers: [llength $port_registers] placed over their pins"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

if {$floorplan eq "bands"} {
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
