set both_corners 1
source $::env(FLOW_DIR)/load.tcl
load_stage eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# FILL
# Every gap in the rows gets a filler of the flavour of its neighbours, so that wells, implants
# and rails run unbroken from tap to tap.
set fillers {}
foreach vt $::env(PNR_VT) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $fillers [stage_dir final]/$::env(TOP).v

# EXTRACTED TIMING
set reports [stage_dir final]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$::env(TOP).spef
read_spef -corner slow $reports/$::env(TOP).spef
read_spef -corner fast $reports/$::env(TOP).spef
report_corners $reports
report_cell_usage > $reports/cells.rpt
