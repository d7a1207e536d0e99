source $::env(FLOW_DIR)/load.tcl
load_stage spares

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc drop_dead_constant {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_dead_constant $input }
}

# SCAN FLOPS
# The reset synchronizer's two stages open chain 0 back to back, so its first stage drives
# only the second and never ends a chain. Spare flops stay off the chains, which keeps the
# chains balanced over the functional flops.
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  if {[regexp {u_reset_sync\.stage(\d)} [$inst getName] -> stage]} {
    dict set synchronizer $stage $inst
  } else {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
if {[dict size $synchronizer] != 2} {
  error "expected the two stages of u_reset_sync among the scan flops, found [dict size $synchronizer]"
}

# CHAIN ORDER
# Flops are dealt into vertical strips by x, one strip a chain, with lengths within one.
# Each chain climbs the west half of its strip and comes back down the east half, so that
# it starts and ends near the pin field.
set total [expr {[llength $flops] + 2}]
set flops [lsort -integer -index 0 $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set taken [expr {$chain == 0 ? $length - 2 : $length}]
  set strip [lrange $flops $start [expr {$start + $taken - 1}]]
  incr start $taken
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
  set up {}
  set down {}
  foreach flop $strip {
    if {[lindex $flop 0] < $middle} { lappend up $flop } else { lappend down $flop }
  }
  set order [lmap flop [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] { lindex $flop 2 }]
  if {$chain == 0} {
    set order [concat [dict get $synchronizer 1] [dict get $synchronizer 2] $order]
  }
  lappend orders $order
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop [lindex $orders $chain] {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $block $flop QN]
  }

  # scan_out was tied low in the RTL; the tie and its buffer go once the port leaves them
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} { drop_dead_constant $old }
  puts "chain $chain: [llength [lindex $orders $chain]] flops"
}

# SCAN ENABLE TREE
# Timing-driven global placement has already buffered scan_en as a tree. The stitch adds no
# load to it, so the port must still drive no more than SCAN_EN_FANOUT pins.
set root [[$block findBTerm scan_en] getNet]
set port_loads [llength [$root getITerms]]
if {$port_loads > $::env(SCAN_EN_FANOUT)} {
  error "scan_en drives $port_loads pins straight from the port"
}
puts "scan_en: the port drives $port_loads pins"

global_connect
detailed_placement
save_stage scan_stitch
