set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner $::env(PNR_CORNER)
foreach vt $::env(PNR_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# CELL CHOICE
# Repair may size scan flops, but never picks a flop without a scan twin or a clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*}

proc stage_dir {stage} {
  return $::env(BUILD_DIR)/$stage
}

proc load_stage {stage} {
  read_db [stage_dir $stage]/$::env(TOP).odb
  read_sdc $::env(SDC_FUNC)
  source $::env(FLOW_DIR)/rc.tcl
}

proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_dir $stage]/$::env(TOP).odb
  write_def [stage_dir $stage]/$::env(TOP).def
}
