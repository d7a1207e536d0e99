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
# The router moves neighbouring wires and climbs to the upper layers when it routes on the
# whole design. Here every net outside the plan is special, with its wires as fixed shapes,
# so that only the touched nets are routed, on the ECO's layers. A box around the pin that a
# branch starts from is left clear, because the router does not enter a pin through the
# fixed shapes of its own net.
proc hold_wire {net {clear {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$clear ne {}} {
      lassign $clear x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        continue
      }
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set planned {}
foreach name $eco_nets {
  dict set planned $name 1
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $planned [$net getName]]} continue
  hold_wire $net
  $net setSpecial
  incr held
}
puts "nets held: $held"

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
