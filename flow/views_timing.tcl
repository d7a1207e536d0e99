source $::env(FLOW_DIR)/load.tcl
read_db $::env(HANDOFF_FINAL).odb

# The constraints are read as before the tree, so that every port delay names the clock alone
# and the zero delays below replace it rather than add to it.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set report [open $::env(VIEWS_REPORT) w]
set clock [get_clocks clk_core]
set period [get_property $clock period]
puts $report "period $period"

# REFERENCE OF THE PORT BUDGETS
# The functional SDC names one functional register clock pin as the reference of every budget,
# never a spare flop's. Its arrival at this corner, midway between early and late, is given
# against the mean of the functional registers' own, the memories and spare flops left out.
set sdc [open $::env(VIEWS_REFERENCE_SDC)]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
close $sdc
if {[llength $references] != 1} {
  error "views timing: [llength $references] different reference pins in $::env(VIEWS_REFERENCE_SDC)"
}
regexp {\{([^\}]+)\}} [lindex $references 0] match reference
if {[string match "$::env(SPARE_PREFIX)*" $reference]} {
  error "views timing: the reference pin $reference is a spare flop's"
}
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { dict set macros [$master getName] 1 }
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macros [get_property $cell ref_name]]} continue
  if {[string match "$::env(SPARE_PREFIX)*" [get_full_name $cell]]} continue
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set pin [get_pins $reference]
set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
puts $report [format "reference %s arrival %.3f mean %.3f" $reference $arrival $mean]

# Required, actual and slack of the worst path that report_checks gives, or nothing
proc worst {args} {
  with_output_to_variable text [list report_checks {*}$args -format end -group_path_count 1 -digits 3]
  if {[string match "*No paths found*" $text]} { return {} }
  if {![regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text match required actual slack]} {
    error "views timing: no path line in: $text"
  }
  return [list $required $actual $slack]
}

# BLOCK MARGINS
# Register to register, with the block's own uncertainty and derates
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
foreach {kind delay} {setup max hold min} {
  set path [worst -path_delay $delay -from $registers_from -to $registers_to]
  puts $report "margin $kind [expr {[llength $path] ? [lindex $path 2] : "none"}]"
}

# PORT TIMING
# The views are written without a driving cell and carry no clock uncertainty, so every
# port is driven ideally here, the uncertainty is taken off, and each delay counts from the
# clock edge at the clk_core pin. Outputs carry the load at which the views are compared.
set_clock_uncertainty 0 $clock
set_input_transition 0 [all_inputs]
set_load $::env(VIEWS_LOAD) [all_outputs]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk_core"} { lappend inputs $port }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]

# Setup is the latest arrival before the edge that still meets the check, and hold the
# earliest after it. An output's figures are its latest and earliest arrival.
foreach port $inputs {
  foreach edge {rise fall} {
    set setup [worst -path_delay max -${edge}_from $port]
    set hold [worst -path_delay min -${edge}_from $port]
    set setup [expr {[llength $setup] ? [format %.3f [expr {$period - [lindex $setup 2]}]] : "none"}]
    set hold [expr {[llength $hold] ? [format %.3f [expr {-[lindex $hold 2]}]] : "none"}]
    puts $report "input [get_name $port] $edge setup $setup hold $hold"
  }
}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late [worst -path_delay max -${edge}_to $port]
    set early [worst -path_delay min -${edge}_to $port]
    set late [expr {[llength $late] ? [lindex $late 1] : "none"}]
    set early [expr {[llength $early] ? [lindex $early 1] : "none"}]
    puts $report "output [get_name $port] $edge max $late min $early"
  }
}
close $report
