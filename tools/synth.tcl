set out $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)

# LIBRARIES
# The standard cells come first, because the first file sets the time unit (ps)
foreach vt $env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_$env(SYNTH_CORNER)_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_$env(SYNTH_CORNER)_nldm_220123.lib
}
foreach macro $env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}

# CELL CHOICE
# DFFHQx4 and the latches, the negative-edge Q flop and the set/reset flop have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
unset_dont_use [list ICGx1_ASAP7_75t_L $env(CLOCK_GATE_CELL)]

# DESIGN
set_thread_count $env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_rtl -top $env(TOP) -ignore_assertions {*}$env(RTL_FILES)
link_design $env(TOP)
set_dont_touch [get_cells -hierarchical *u_icg]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# CLOCK GATING
# Registers that share an enable get the library's clock gate in place of their multiplexer,
# with CLOCK_GATE_MIN_BITS to CLOCK_GATE_MAX_BITS bits behind one gate, except those that
# CLOCK_GATE_EXCEPT names
set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS) -max_bits $env(CLOCK_GATE_MAX_BITS) \
  -except $env(CLOCK_GATE_EXCEPT)

# BUILD
# The stages and hints guide the equivalence check and leave the netlist as it is
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$env(TOP).v
