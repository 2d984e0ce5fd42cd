# The restore step of the top's ECO routing (flow/xhd_top/eco_held.tcl) on small blocks in
# the ASAP7 technology, one good and three bad, each of which must stop it.
# Run: openroad -exit -no_init -no_splash THIS
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/xhd_top/eco_held.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set failures 0

proc expect {label want got} {
  global failures
  if {$want eq $got} {
    puts "pass  $label"
  } else {
    puts "FAIL  $label: expected $want, got $got"
    incr failures
  }
}

proc new_block {} {
  global db tech
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  return [odb::dbBlock_create [odb::dbChip_create $db $tech] eco_held_test]
}

# a net between two block pins
proc pin_net {block name} {
  set net [odb::dbNet_create $block $name]
  odb::dbBTerm_create $net ${name}_a
  odb::dbBTerm_create $net ${name}_b
  return $net
}

# a 2 um wire on M2 at height y
proc add_wire {net y} {
  global tech
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint 0 $y
  $encoder addPoint 2000 $y
  $encoder end
  return $wire
}

# a routed net held as eco_hold.py holds it
proc held_net {block name y} {
  global tech
  set net [pin_net $block $name]
  set wire [add_wire $net $y]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M2] 0 [expr {$y - 9}] 2000 [expr {$y + 9}] COREWIRE
  odb::dbIntProperty_create $net xhd_eco_wire [$wire getId]
  $wire detach
  $net setSpecial
  odb::dbBoolProperty_create $net xhd_eco_held 1
  return $net
}

# two held nets and one that the router routed
set block [new_block]
set first [held_net $block first 100]
set first_wire [[odb::dbIntProperty_find $first xhd_eco_wire] getValue]
held_net $block second 300
set routed [pin_net $block routed]
add_wire $routed 500
set stopped [catch {eco_restore} message]
expect "good block: restored" 0 $stopped
set held 0
foreach net [$block getNets] {
  incr held [eco_held $net]
}
expect "good block: no held net left" 0 $held
expect "good block: held net plain again" 0 [$first isSpecial]
expect "good block: copy removed" 0 [llength [$first getSWires]]
expect "good block: own wire back" $first_wire [[$first getWire] getId]
expect "good block: routed net keeps its wire" 0 [expr {[$routed getWire] eq "NULL"}]

# a held net that the router routed as well
set block [new_block]
set net [held_net $block first 100]
add_wire $net 200
set stopped [catch {eco_restore} message]
expect "held net with a router wire stops the restore" 1 $stopped
expect "held net with a router wire: message" 1 [string match "*FLW-0097*" $message]

# a held net whose own wire is lost
set block [new_block]
held_net $block first 100
set net [held_net $block second 300]
odb::dbProperty_destroy [odb::dbIntProperty_find $net xhd_eco_wire]
set stopped [catch {eco_restore} message]
expect "held net without its wire stops the restore" 1 $stopped
expect "held net without its wire: message" 1 [string match "*FLW-0085*" $message]

# a net that the router left open
set block [new_block]
held_net $block first 100
pin_net $block open
set stopped [catch {eco_restore} message]
expect "open net stops the restore" 1 $stopped
expect "open net: message" 1 [string match "*FLW-0086*" $message]

if {$failures} {
  puts "eco_held_test: $failures failures"
  exit 1
}
puts "eco_held_test: all passed"
