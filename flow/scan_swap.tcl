source $::env(FLOW_DIR)/load.tcl
load_stage pdn

# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name, with SE on scan_en.
# Scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match "TAPCELL*" $master]} continue
  if {[[$inst getMaster] isSequential] && ![string match "SDFH*" $master] && ![string match "ICG*" $master]} {
    puts "not swapped: [$inst getName] ($master)"
    incr left
  }
}
puts "scan flops: $swapped swapped, $left flops without a scan twin"
if {$left > 0} {
  error "$left flops have no scan twin"
}

# CLOCK GATE TEST PINS
# Synthesis ties the test pin of the gates that it adds low. Each goes to scan_en, so that scan
# shift clocks every flop whatever the enables hold.
set rewired 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
    $test_pin disconnect
  }
  $test_pin connect $scan_enable
  incr rewired
}

# A tie cell left with no load goes
set ties_removed 0
dict for {name net} $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  if {[llength [lsearch -all -inline -not -glob [lmap driver $drivers {[$driver getMaster] getName}] "TIE*"]] > 0} continue
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr ties_removed
  }
  odb::dbNet_destroy $net
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  incr gates
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test pin off scan_en"
  }
}
puts "clock gates: $gates, test pins moved to scan_en: $rewired, tie cells removed: $ties_removed"
global_connect
save_stage scan_swap
