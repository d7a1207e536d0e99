source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START)/$::env(TOP).odb
set block [ord::get_db_block]
source $::env(ECO_PLAN)/connections.tcl

# REWIRING
# Each line of the plan moves one pin onto one net. The spares and the tie nets keep their
# don't-touch mark, which is lifted only while a pin moves.
foreach {name pin net_name} $eco_connections {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
    lappend marked $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object kept} $marked {
    $object setDoNotTouch $kept
  }
}

# A net that lost a pin loses its wires. A net that only gained one keeps them.
foreach net_name $eco_rebuilt {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "pins moved: [expr {[llength $eco_connections] / 3}], nets to route again: [llength $eco_rebuilt]"

set out $::env(BUILD_DIR)/rewire
file mkdir $out
write_def $out/$::env(TOP).def
