set both_corners 1
source $::env(FLOW_DIR)/load.tcl
load_stage detail_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set reports [stage_dir eco]
file mkdir $reports

# EXTRACTED PARASITICS
# Each corner reads the extraction on its own, so that the fast corner is timed with its own
# delays, as in sign-off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/before.spef
read_spef -corner slow $reports/before.spef
read_spef -corner fast $reports/before.spef
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_before.rpt
puts "before: setup [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"

# HOLD REPAIR
# The routed block keeps ECO_HOLD_MARGIN of hold at the fast corner, more than the tree and
# global-route stages leave, because the top times this block flat and reads hold inside it
# a few picoseconds worse. Each endpoint under the margin gets a buffer right at its pin, a
# round at a time. The repair command is not used here: with extracted parasitics on the old
# nets and estimates on its new ones it buffered about 1,500 scan inputs that had no need.
set hold_buffer [get_lib_cells */$::env(ECO_HOLD_BUFFER)]
set changed {}
set round 0
while {1} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  if {[llength $pins] == 0} break
  incr round
  if {$round > $::env(ECO_HOLD_ROUNDS)} {
    error "[llength $pins] endpoints still under the hold margin after $::env(ECO_HOLD_ROUNDS) rounds"
  }
  foreach pin $pins {
    set name [get_property $pin full_name]
    if {[get_ports -quiet $name] ne ""} {
      error "output port $name is under the hold margin; the ECO buffers only instance pins"
    }
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $hold_buffer -location $location -buffer_name eco_hold -net_name eco_hold]
    lappend changed [$block findInst [get_property $buffer full_name]]
  }
  puts "round $round: [llength $pins] endpoints buffered"
}

# Only the new cells move in legalisation.
set new_cells {}
foreach inst $changed {
  dict set new_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "hold buffers added: [llength $changed]"

# Every net that meets a changed cell is routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/after.spef
read_spef -corner slow $reports/after.spef
read_spef -corner fast $reports/after.spef
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_after.rpt
puts "after: setup [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"
report_corners $reports
save_stage eco
