source $::env(FLOW_DIR)/load.tcl
load_stage scan_stitch

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
report_worst_slack -max
report_tns
save_stage resize
