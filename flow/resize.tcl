source $::env(FLOW_DIR)/load.tcl
load_stage scan_stitch
source $::env(BUILD_DIR)/floorplan/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK GATES
# The gates of the lanes, the reflector and the norm unit stand in a row in the spine just north
# of the clock pin, so that the trunk to them is short and every gated branch starts near the root.
# They move ahead of repair, so that their enables and the scan enable tree are built to reach
# them there. The register gates that synthesis adds stay beside their registers.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set gate_y [expr {round(($core_y0 + $::env(CLOCK_GATE_RISE)) * $dbu)}]
set gates [lsort [lmap inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]] || ![string match "*_clock_gate.u_icg" [$inst getName]]} continue
  set inst
}]]
if {[llength $gates] == 0} {
  error "no clock gate found"
}
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set x [expr {$root_x - [llength $gates] * $gate_width / 2}]
foreach gate $gates {
  $gate setLocation $x $gate_y
  $gate setPlacementStatus PLACED
  incr x $gate_width
}
detailed_placement
puts "clock gates: [llength $gates] placed north of the clock pin"

estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports passes over inputs held by case analysis, so scan_en gets its buffer from
# insert_buffer, which needs both names given.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

set scan_enable_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set pin_box [$scan_enable_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
insert_buffer -net scan_en -buffer_cell $::env(SCAN_EN_BUFFER) -buffer_name scan_en_port_buffer \
  -net_name scan_en_root -location [list $pin_x [expr {[$pin_box yMax] / double($dbu) + 1.0}]]

# Each port net must hold its pin and one buffer, and the buffers are kept from the repairs
# that follow, which would otherwise size them away or merge them into the logic.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk_core"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  [[lindex $iterms 0] getInst] setDoNotTouch 1
  $net setDoNotTouch 1
}
if {[llength $unbuffered] > 0} {
  error "[llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}

# SCAN ENABLE TREE
# The clock gates' test enables get a buffer of their own beside the gate row, fed from the
# root. Placement had hung them on a leaf that also reached the norm unit at the top of the
# spine, and the routed slew at the gates was 332 ps.
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_en_gate_buffer]
set gate_net [odb::dbNet_create $block scan_en_gates]
set root_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
[$gate_buffer findITerm A] connect [[$root_buffer findITerm Y] getNet]
[$gate_buffer findITerm Y] connect $gate_net
foreach gate $gates {
  set enable [$gate findITerm SE]
  set old_net [$enable getNet]
  $enable disconnect
  $enable connect $gate_net
  drop_dead_buffers $old_net
}
$gate_buffer setLocation [expr {round($root_x - [llength $gates] * $gate_width / 2 - 2 * $gate_width)}] $gate_y
$gate_buffer setPlacementStatus PLACED
global_connect
detailed_placement

# scan_en is held by case analysis in both modes, so the timer gives it no slew and repair
# leaves it as placement buffered it. The case is lifted for this round of repair_design, which
# then buffers the 17,000 test enables like any other net, with a slew margin for the routes.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SCAN_EN_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# The tree keeps these sizes from here on. Later repairs see scan_en as a constant, and their
# sizing for area had shrunk its buffers until the slew at the gates' test enables was 338 ps.
puts "scan_en tree: [keep_tree [[$block findBTerm scan_en] getNet]] buffers and inverters kept"

# SETUP REPAIR
# Threshold swaps go first, since the flavours share their footprints and cost no area. Sizing
# and buffering then spend what is left of the rows.
repair_timing -setup -sequence vt_swap
repair_timing -setup
report_worst_slack -max
report_tns
save_stage resize
