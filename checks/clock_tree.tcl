set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] load.tcl]

# The figures are the tree's own, so the 5% derates of the timing checks are taken off
unset_timing_derate

# CLOCK NETWORK
# The walk starts at the clock port and passes buffers, inverters and clock gates. Every pin
# that it meets is a pin of the tree.
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set nets [list [$port getNet]]
set tree_pins {}
set registers {}
set functional {}
set spares {}
set gates {}
set macros {}
set others {}
set visited {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $name
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend gates $name
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      lappend registers $name
      if {[string match "$::env(CHECK_SPARE_PREFIX)*" [$inst getName]]} {
        lappend spares $name
      } else {
        lappend functional $name
      }
      continue
    } elseif {[[$inst getMaster] isBlock] && [regexp {^[rw]?clk$} $pin]} {
      lappend macros $name
      continue
    } else {
      lappend others "$name ($master)"
      continue
    }
    lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}

# FIGURES
proc arrivals {pins} {
  set late {}
  set early {}
  set missing 0
  foreach name $pins {
    set pin [get_pins $name]
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq "" || abs($max) > 1e9 || abs($min) > 1e9} {
      incr missing
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {[llength $late] == 0} {
    return [list 0 0 0 $missing]
  }
  return [list [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $missing]
}

set source [get_property [get_ports clk_core] arrival_max_rise]
if {$source eq ""} {
  set source 0
}
foreach {kind pins} [list registers $registers functional $functional spares $spares gates $gates macros $macros] {
  lassign [arrivals $pins] count earliest latest missing
  puts [format "CLOCK %s %s %s count %d missing %d earliest %.2f latest %.2f" $mode $corner $kind \
    $count $missing [expr {$earliest - $source}] [expr {$latest - $source}]]
}

set worst_slew 0
set worst_pin ""
foreach name [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts [format "CLOCK %s %s slew pins %d worst %.2f at %s" $mode $corner [llength [lsort -unique $tree_pins]] $worst_slew $worst_pin]

# Slew at the sinks, registers and memories apart
foreach {kind pins} [list registers $registers macros $macros] {
  set worst_slew 0
  set worst_pin ""
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }
  puts [format "CLOCK %s %s slew %s %d worst %.2f at %s" $mode $corner $kind [llength $pins] $worst_slew $worst_pin]
}
foreach other $others {
  puts "CLOCK $mode $corner other $other"
}

# Every flop, spares among them, must be a sink of the walk above
set reached {}
foreach name $registers {
  dict set reached $name 1
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  if {![dict exists $reached "[$inst getName]/CLK"]} {
    puts "CLOCK $mode $corner unreached [$inst getName]"
  }
}
