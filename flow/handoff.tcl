source $::env(FLOW_DIR)/load.tcl
read_db $::env(HANDOFF_FINAL).odb

# PORT BUDGETS
# In this timer the sign-off procedure that the constraints source ranks the memories' clock
# pins with the registers', and it took a panel memory's as the reference of every budget. The constraints
# are therefore read as before the tree, so that each budget names the clock alone, and every
# budget is set again below against the pin that sign-off takes.
set budgets {}
proc keep_budget {command operation} {
  lappend ::budgets $command
}
foreach command {set_input_delay set_output_delay} {
  trace add execution $command enter keep_budget
}
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
foreach command {set_input_delay set_output_delay} {
  trace remove execution $command enter keep_budget
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Sign-off takes the register clock pin whose arrival, midway between early and late, lies
# nearest the registers' mean at the corner of its session. The memories are left out, and a tie
# goes to the first name.
#
# The spare flops are left out of the mean and of the choice as well, by their name prefix, so
# that the budgets count from the functional registers and never from a cell that an ECO may
# rewire. A spare flop that an ECO made into a register keeps its spare name and stays out too.
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { dict set macros [$master getName] 1 }
  }
}
set arrivals {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macros [get_property $cell ref_name]]} continue
  if {[string match "$::env(SPARE_PREFIX)*" [get_full_name $cell]]} {
    incr spares
    continue
  }
  dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
if {![dict size $arrivals] || ![llength $budgets]} {
  error "hand-off: [dict size $arrivals] functional register clock pins and [llength $budgets] port budgets"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set ranked [lmap {pin arrival} $arrivals { list [expr {abs($arrival - $mean)}] [get_full_name $pin] $pin }]
lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name reference
puts [format "reference: %s at %.3f ps, mean of %d functional register clock pins %.3f ps, %d spare flops left out" \
  $name [dict get $arrivals $reference] [dict size $arrivals] $mean $spares]

foreach budget $budgets {
  uplevel #0 [linsert $budget 1 -reference_pin $reference]
}

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

# CONSTRAINTS
# A mode's constraints are written as the timer holds them, with the port budgets resolved
# against this layout's clock arrival, so that the top needs none of the procs that our
# constraints source.
if {$view in {func shift}} {
  write_sdc $out.$view.sdc

  # The writer leaves out the driving cells, so the mode's own lines are added back
  set source [open $::env(HANDOFF_SDC)]
  set drivers [lsearch -all -inline -regexp [split [read $source] \n] {^set_driving_cell }]
  close $source
  set file [open $out.$view.sdc a]
  puts $file "# drivers of the inputs\n[join $drivers \n]"
  close $file
}

# TIMING VIEW
if {$view in {ss ff}} {
  write_timing_model -library_name $::env(TOP)_$view $out\_$view.lib
}

# ABSTRACT
# The writer covers each layer that it finds in use with one rectangle over the whole die,
# the pins included, and leaves out the cut layers. Whether a top's router reaches a pin under
# an obstruction of its own layer depends on that router, so the obstructions are written
# again: every routing and cut layer in use, each less a window around every pin on it. A
# window reaches one minimum spacing past its pin, where only the pin's own net can lie in a
# clean layout.
proc layer_of {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [lmap shape [$via getBoxes] { [$shape getTechLayer] getName }]
  }
  return [[$box getTechLayer] getName]
}

proc cover_less {die windows} {
  lassign $die left bottom right top
  set edges [list $bottom $top]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} { lappend cuts [list $x0 $x1] }
    }
    set x $left
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} { lappend rects [list $x $low $x0 $high] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} { lappend rects [list $x $low $right $high] }
  }
  return $rects
}

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set file [open $out.lef]
  set lef [read $file]
  close $file

  # layers in use: the signal routing range with its cuts, the supply wiring and the masters
  set used {}
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "CUT"} { set level [[$layer getUpperLayer] getRoutingLevel] }
    if {$level >= $low && $level <= $high} { dict set used [$layer getName] 1 }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach name [layer_of $box] { dict set used $name 1 }
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
      foreach name [layer_of $box] { dict set used $name 1 }
    }
  }
  foreach {match name} [regexp -all -inline {\n    LAYER (\S+) ;} [lindex [regexp -inline {\n  OBS\n.*} $lef] 0]] {
    dict set used $name 1
  }

  # supply pins, taken from the top layer of each supply net where the writer left one out
  set supplies ""
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    if {[regexp "\n  PIN $name\n" $lef]} continue
    set top_layer ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 0} {
          set layer [$box getTechLayer]
          if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { set top_layer $layer }
        }
      }
    }
    append supplies "  PIN $name\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT\n      LAYER [$top_layer getName] ;\n"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
          append supplies [format "        RECT  %g %g %g %g ;\n" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]]
        }
      }
    }
    append supplies "    END\n  END $name\n"
    puts "abstract: supply pin $name added on [$top_layer getName]"
  }

  # pin windows on each layer
  set windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend windows [$layer getName] [list \
          [expr {max([lindex $die 0], [$box xMin] - $space)}] [expr {max([lindex $die 1], [$box yMin] - $space)}] \
          [expr {min([lindex $die 2], [$box xMax] + $space)}] [expr {min([lindex $die 3], [$box yMax] + $space)}]]
      }
    }
  }

  set obstructions "  OBS\n"
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $used $name]} continue
    set layer_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
    append obstructions "    LAYER $name ;\n"
    foreach rect [cover_less $die $layer_windows] {
      append obstructions [format "     RECT  %g %g %g %g ;\n" {*}[lmap value $rect { expr {double($value) / $units} }]]
    }
  }
  append obstructions "  END\n"

  set start [string first "\n  OBS\n" $lef]
  set end [string first "\nEND $::env(TOP)\n" $lef]
  if {$start < 0} { set start $end }
  set lef "[string range $lef 0 $start]$supplies$obstructions[string range $lef $end+1 end]"
  set file [open $out.lef w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: obstructions on [llength [dict keys $used]] layers, pin windows on [dict keys $windows]"
}
