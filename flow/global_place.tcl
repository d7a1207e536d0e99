source $::env(FLOW_DIR)/load.tcl
load_stage scan_swap
source $::env(BUILD_DIR)/floorplan/plan.tcl
set block [ord::get_db_block]

# LANE FENCES
# The four lanes are alike, so the placer is free to put any lane's logic under any pair, and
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
