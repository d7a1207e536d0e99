source $::env(FLOW_DIR)/load.tcl
load_stage scan_swap

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
