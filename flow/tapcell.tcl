source $::env(FLOW_DIR)/load.tcl
load_stage pins
source $::env(BUILD_DIR)/floorplan/plan.tcl

# TAPS
# Rows are cut back from every macro by the halo; the pair channels keep rows of 14 um or more,
# which is what a row needs to get a tap. A narrower piece is removed, because its cells would
# have no tap. The only such piece lies between the v store and the panel column across the spine.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_least
save_stage tapcell
