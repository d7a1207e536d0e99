set both_corners 1
source $::env(FLOW_DIR)/load.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The lower layers lose a share of their tracks to pin access and the M1/M2 rails.
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUST_LOW)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_HIGH)
set reports [stage_dir global_route]
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTES
# The scan enable tree is repaired once more on the routes, with its case lifted as at placement,
# and whatever buffers this adds are kept like the rest of the tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "scan_en tree: [keep_tree [[[ord::get_db_block] findBTerm scan_en] getNet]] buffers and inverters kept"
repair_timing -setup -sequence vt_swap
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this reports zero; the check stays in case it gets them.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"

# REPORTS
estimate_parasitics -global_routing
report_corners $reports
write_guides $reports/$::env(TOP).guide
save_stage global_route
