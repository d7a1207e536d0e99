read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_thread_count $::env(THREADS)
read_def $::env(BUILD_DIR)/rewire/$::env(TOP).def
set block [ord::get_db_block]
source $::env(ECO_PLAN)/connections.tcl
set out $::env(BUILD_DIR)/route
file mkdir $out

# HELD WIRES
source $::env(FLOW_DIR)/eco_hold.tcl

puts "nets held: [hold_others $block $eco_nets]"

# BRANCHES
# A net that only gained pins keeps its wires. It is routed here from its old pin nearest the
# new ones, with its wires held and its other pins taken off, and the branch joins its wires
# in the final DEF.
set rebuilt {}
foreach name $eco_rebuilt {
  dict set rebuilt $name 1
}
set new_pins {}
foreach {name pin net_name} $eco_connections {
  if {![dict exists $rebuilt $net_name]} {
    dict lappend new_pins $net_name [[$block findInst $name] findITerm $pin]
  }
}
set branches [open $out/branches.txt w]
dict for {net_name targets} $new_pins {
  set net [$block findNet $net_name]
  lassign [[lindex $targets 0] getAvgXY] found x0 y0
  set start ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $targets $iterm] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$start eq "" || $distance < $best} {
      set start $iterm
      set best $distance
    }
  }
  set box [$start getBBox]
  set margin 200
  hold_wire $net [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $start && [lsearch -exact $targets $iterm] < 0} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  puts $branches [format "%s %s/%s %.2f" $net_name [[$start getInst] getName] [[$start getMTerm] getName] \
    [expr {$best / double([$block getDefUnits])}]]
}
close $branches

# ROUTE
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -guide_file $out/guides.txt
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_def $out/routed.def
