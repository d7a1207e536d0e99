source $::env(FLOW_DIR)/load.tcl
load_stage tapcell

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps that pick them up, and an M8/M9 mesh on top whose
# M9 straps are the block's supply pins. Each net has an M5 strap every 5.4 um and an M8 and
# M9 strap every 10.8 um, so that no rail runs more than 2.7 um to M5 and no M5 strap more
# than 5.4 um to M8, where the drop in the spine was set by the M5 straps between M8 feeds.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M8 straps are 0.544 um wide, because the via stacks down to M5 land on M6 pads as tall
# as the M8 strap is wide, and M6 may be at most 0.64 um tall. VDD and VSS alternate every
# 5.4 um on both mesh layers.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0

# Default via arrays in the M5-to-M8 stack and between M8 and M9 break the deck's cut spacing.
# Along y the stack's cuts stand 0.084 um apart, not 0.08, because an M6 pad of three or seven
# cuts at 0.08 would be 192 or 512 nm tall, an even multiple of M6's width, which the deck
# forbids (M6.W.3). At 0.084 no pad of one to seven cuts is, and seven is the most that the
# 0.544 um M8 strap takes.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.084}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Dense M5 straps over each memory meet its horizontal M4 supply pins and reach the M8 mesh.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.084}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
