source $::env(FLOW_DIR)/load.tcl
load_stage resize

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports [stage_dir detail_place]
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage > $reports/cells.rpt
save_stage detail_place
file copy -force [stage_dir detail_place]/$::env(TOP).def [stage_dir detail_place]/placed.def
