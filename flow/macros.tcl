source $::env(FLOW_DIR)/load.tcl
load_stage floorplan
source $::env(BUILD_DIR)/floorplan/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# Macro origins go on the site grid across and on the M4 track pitch upward, so that
# their M4 pins meet tracks.
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Memories never meet edge to edge. Obstructions a snapping step apart (0.02 um) break the M4
# spacing rule, and pins near an abutted corner lose their access, so columns that meet back to
# back keep one site between them and a stacked column keeps a gap between its memories.
set site 0.054
set stack_gap 0.48

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# PANEL MACROS
# The floorplan step gives each panel memory its pair, column and level. Column 0 is flipped (MY)
# so that both columns of a pair turn their pin edge to the channel between them, and level 0
# is at the core's top edge. With eight lanes each lane is one column of a pair, with four each
# lane fills a pair and stacks two memories in each column.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isBlock]} continue
  # netlist names keep the escaped brackets of the generate blocks
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.g_bank\\?\[(\d+)\\?\]\.u_panel\.u_macro$} $name -> lane bank]} continue
  if {![dict exists $panels [list $lane $bank]]} {
    error "$name has no slot in the floorplan of $lanes lanes"
  }
  lassign [dict get $panels [list $lane $bank]] pair column level orientation
  lassign [macro_size $inst] width height
  set x0 [lindex $pair_x $pair]
  if {$column == 0} {
    set x $x0
  } else {
    set x [expr {$x0 + $pair_width - $width - $site}]
  }
  set y [expr {$core_y1 - ($level + 1) * $height - $level * $stack_gap}]
  place_macro -macro_name $name -location [list [on_grid $x 0.054] [on_grid $y 0.048]] -orientation $orientation
}

# SPINE MACROS
# The floorplan step gives the v store and the norm store their corner and orientation, with
# their pins toward the middle of the spine.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isBlock]} continue
  if {[regexp {u_reflector\.u_vstore\.u_macro$} $name]} {
    set key vstore
  } elseif {[regexp {u_normpivot\.u_normstore\.u_macro$} $name]} {
    set key normstore
  } else {
    continue
  }
  lassign [dict get $spine_macros $key] x y orientation
  place_macro -macro_name $name -location [list [on_grid $x 0.054] [on_grid $y 0.048]] -orientation $orientation
}

# Every macro must have found its place
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}
save_stage macros
