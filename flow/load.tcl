set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Placement times the slow corner alone. From the clock tree on, a stage sets both_corners before
# it sources this file, and times the slow and fast corners together with the macros in both.
if {[info exists both_corners]} {
  define_corners slow fast
  set corners [list slow $::env(PNR_CORNER) fast $::env(HOLD_CORNER)]
} else {
  set corners [list {} $::env(PNR_CORNER)]
}
foreach {name corner} $corners {
  set scene [expr {$name eq "" ? {} : [list -corner $name]}]
  foreach vt $::env(PNR_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$scene $lib
  }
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

# Slack, skew and insertion delay at each corner, for the stages that time both
proc report_corners {reports} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 > $reports/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 > $reports/hold_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} >> $reports/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded >> $reports/hold_$corner.rpt
    report_clock_skew -corner $corner > $reports/skew_$corner.rpt
    report_clock_latency -corner $corner > $reports/latency_$corner.rpt
  }
  report_tns -max > $reports/summary.rpt
  report_tns -min >> $reports/summary.rpt
  report_design_area >> $reports/summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}


# Buffers and inverters behind a net that has lost its last load go with it
proc drop_dead_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { drop_dead_buffers $input }
    return
  }
}

# Every buffer and inverter of the scan enable tree is marked don't-touch. The repairs see
# scan_en as a constant, so they would otherwise size the tree down for area.
proc keep_tree {net} {
  set kept 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr kept [keep_tree [$output getNet]]
      }
    }
  }
  return $kept
}
