set both_corners 1
source $::env(FLOW_DIR)/load.tcl
load_stage detail_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MEMORY CLOCK PINS
# The memories' clock pins leave the nets before the tree is built and join the register tree
# after it. Left on, the tree builder would put them on a macro tree of their own, clocked apart
# from the registers that drive and read them.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_clocks $iterm $net
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [expr {[llength $memory_clocks] / 2}]"

# TREE
set_wire_rc -clock -layer M5
set buffers [lmap size $::env(CTS_BUFFER_SIZES) { string cat BUFx${size}_ASAP7_75t_L }]
# The tree builder's call, with its bound on skew, comes from the tool include
source $::env(CLOCK_TREE_TCL)

# Each memory clock pin gets a buffer of its own, fed from the net above the nearest register
# leaf, so that the buffer stands in for a leaf buffer and the memory sees the insertion delay
# of the registers around it. The pin's 25 fF on a shared leaf, far from its driver, would
# clock the memory about 70 ps late and cost hold buffers at every input. The buffer stands
# halfway between that leaf's buffer and the pin: at the pin, the net above it reached 94 ps of
# slew at SS, and beside the leaf, the pin itself reached 104 ps.
proc leaf_nets {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {![string match "ICG*" $master] && [[$inst getMaster] isSequential]} {
      set has_register 1
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set db [ord::get_db]
set memory_buffer [$db findMaster BUFx$::env(CTS_MEMORY_BUFFER)_ASAP7_75t_L]
set count 0
foreach {iterm net} $memory_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance {}
  foreach leaf [leaf_nets $net] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL" || ![string match "BUF*" [[$leaf_driver getMaster] getName]]} continue
    lassign [$leaf_driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf_driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf buffer found under [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
  set leaf_net [odb::dbNet_create $block clknet_memory_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr {round(($leaf_x + $pin_x) / 2)}] [expr {round(($leaf_y + $pin_y) / 2)}]
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
puts "memory clock pins on buffers of their own: $count"

# SPARE FLOPS
# A spare flop's clock pin leaves its tie once the tree is built, so that the timer sees no
# unclocked register and a later fix finds the flop clocked in step with its neighbours. Only a
# leaf that clocks a functional register within SPARE_DISTANCE of the flop qualifies. Of those,
# the flop takes the closest leaf of the domain (the free clock or one unit gate) that clocks
# most functional registers within reach, or else the closest leaf of any other domain.
# Registers behind a register clock gate vote for their domain but have no leaf of their own, so
# the winning domain can have no leaf in reach (33 um away in release 1.4). Leaves behind a
# register clock gate are passed over, since those clock only while their own registers load.
# The tree builder stops on a don't-touch sink, which is why the flops join only now.
set spare_pattern "$::env(SPARE_PREFIX)*"
proc clock_domains {net domain} {
  global spare_pattern
  set registers {}
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      lassign [clock_domains [[$inst findITerm Y] getNet] $domain] more_registers more_leaves
      lappend registers {*}$more_registers
      lappend leaves {*}$more_leaves
    } elseif {[string match "ICG*" $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      if {[string match "*_clock_gate.u_icg" [$inst getName]]} {
        lassign [clock_domains $output [$inst getName]] more_registers more_leaves
        lappend leaves {*}$more_leaves
      } else {
        lassign [clock_domains $output $domain] more_registers
      }
      lappend registers {*}$more_registers
    } elseif {[[$inst getMaster] isSequential] && ![$inst isBlock] && ![string match $spare_pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $domain]
      lappend sinks [list $x $y [$inst getName]]
    }
  }
  set driver [driver $net]
  if {[llength $sinks] > 0 && $driver ne "NULL" && [string match "BUF*" [[$driver getMaster] getName]]} {
    lappend leaves [list $net $domain $sinks]
  }
  return [list $registers $leaves]
}

lassign [clock_domains [[$block findBTerm clk_core] getNet] free] registers leaves
set reach [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set spare_lines {}
set elsewhere 0
set stranded {}
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] spare_x spare_y

  # the domain of most registers within reach, or of the nearest register
  set votes {}
  set nearest_domain ""
  set nearest_distance {}
  foreach register $registers {
    lassign $register x y domain
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance <= $reach} {
      dict incr votes $domain
    }
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest_domain $domain
      set nearest_distance $distance
    }
  }
  set chosen $nearest_domain
  dict for {domain count} $votes {
    if {$count > [dict get $votes $chosen]} {
      set chosen $domain
    }
  }

  # the closest leaf in reach, of the chosen domain and of any other
  set best {}
  set other {}
  foreach leaf $leaves {
    lassign $leaf net domain sinks
    set leaf_distance {}
    foreach sink $sinks {
      lassign $sink x y name
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$leaf_distance eq "" || $distance < $leaf_distance} {
        set leaf_distance $distance
        set register $name
      }
    }
    if {$leaf_distance > $reach} continue
    if {$domain eq $chosen} {
      if {$best eq "" || $leaf_distance < [lindex $best 0]} {
        set best [list $leaf_distance $net $domain $register]
      }
    } elseif {$other eq "" || $leaf_distance < [lindex $other 0]} {
      set other [list $leaf_distance $net $domain $register]
    }
  }
  if {$best eq ""} {
    if {$other eq ""} {
      lappend stranded [$inst getName]
      continue
    }
    puts "spare flop [$inst getName]: no leaf of $chosen in reach, takes [lindex $other 2]"
    set best $other
    incr elsewhere
  }
  lassign $best distance net domain register

  set clock [$inst findITerm CLK]
  set tie_net [$clock getNet]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $clock disconnect
  $clock connect $net
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch 1
  lappend spare_lines [list [format %.2f [expr {$distance / double($dbu)}]] [$inst getName] $domain [$net getName] $register]
}

set spare_lines [lsort -real -decreasing -index 0 $spare_lines]
set spare_report [open [stage_dir cts]/spare_clocks.txt w]
puts $spare_report "spare\tdomain\tleaf\tnearest_register_um\tnearest_register"
foreach line $spare_lines {
  lassign $line distance name domain leaf register
  puts $spare_report "$name\t$domain\t$leaf\t$distance\t$register"
}
close $spare_report
puts "spare flops hung on leaves of the tree: [llength $spare_lines], farthest leaf register\
  [lindex $spare_lines 0 0] um, $elsewhere outside the domain of most registers in reach"
if {[llength $stranded] > 0} {
  error "spare flops with no leaf that clocks a functional register within $::env(SPARE_DISTANCE) um: [join $stranded {, }]"
}

# TIMING REPAIR
# The port budgets count from the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence vt_swap
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# REPORTS
set reports [stage_dir cts]
file mkdir $reports
estimate_parasitics -placement
report_corners $reports
save_stage cts
