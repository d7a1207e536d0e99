set both_corners 1
source $::env(FLOW_DIR)/load.tcl
load_stage global_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# DETAILED ROUTE
set reports [stage_dir detail_route]
file mkdir $reports
read_guides [stage_dir global_route]/$::env(TOP).guide
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
save_stage detail_route
