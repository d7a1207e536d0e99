source $::env(FLOW_DIR)/load.tcl
source $::env(BUILD_DIR)/floorplan/plan.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/rc.tcl

report_design_area
save_stage floorplan
