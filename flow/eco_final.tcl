set both_corners 1
source $::env(FLOW_DIR)/load.tcl
read_def $::env(BUILD_DIR)/route/$::env(TOP).def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
source $::env(ECO_PLAN)/connections.tcl
set reports [stage_dir final]
file mkdir $reports

# ROUTING CHECK
# The router's own rules over the whole spliced layout, with nothing rerouted
detailed_route -check_only -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set report [open $reports/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "routing violations: $violations"
if {$violations > 0} {
  error "eco: $violations routing violations on the spliced layout"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}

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
# The worst paths through the touched nets at each corner
set eco_report [open $reports/eco_paths.rpt w]
foreach {corner delay} {slow max fast min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $eco_nets] \
                  -group_path_count 40 -endpoint_path_count 1] {
    puts $eco_report [format "%s %s %8.1f %s -> %s" $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $eco_report
puts "slack: setup [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"
