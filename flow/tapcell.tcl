source $::env(FLOW_DIR)/load.tcl
load_stage pins
source $::env(BUILD_DIR)/floorplan/plan.tcl

# TAPS
# Rows are cut back from every macro by the halo; the pair channels keep rows of 14 um or more,
# which is what a row needs to get a tap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
save_stage tapcell
