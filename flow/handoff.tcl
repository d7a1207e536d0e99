source $::env(FLOW_DIR)/load.tcl
read_db [stage_dir final]/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef [stage_dir final]/$::env(TOP).spef

# TIMING VIEW
set corner [string tolower $::env(PNR_CORNER)]
write_timing_model -library_name $::env(TOP)_$corner $::env(HANDOFF_DIR)/$::env(TOP)_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$::env(HANDOFF_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(TOP).lef
  write_sdc $::env(HANDOFF_DIR)/$::env(TOP).sdc
}
