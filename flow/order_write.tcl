# ----------------------------------------------------------------------
# order_write.tcl   Global-route database written as DEF and guides
# ----------------------------------------------------------------------

# The router takes nets in database order, and the tree step numbers its
# new nets in an order that varies from run to run (runs r20 and r21:
# the same DEF, different net numbers, different routes). The database
# is therefore rebuilt from its DEF before detailed routing, and this
# session writes what the rebuild needs.
source [file join [file dirname [info script]] block_attributes.tcl]
read_db $::env(RESULTS_DIR)/5_1_1_grt_flow.odb
set block [ord::get_db_block]

write_def $::env(RESULTS_DIR)/5_1_grt.def
write_guides $::env(RESULTS_DIR)/5_1_grt.guide

# ----------------------------------------------------------------------
# What DEF does not carry
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { error "order_write: [$inst getName] is dont_touch, which DEF does not carry" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { error "order_write: [$net getName] is dont_touch, which DEF does not carry" }
}

# Properties as commands on the object that the rebuilt block finds
proc write_properties {restore object finder} {
  foreach property [odb::dbProperty_getProperties $object] {
    set name [$property getName]
    set kind [lindex {String Bool Int Double} [$property getType]]
    set value [[odb::db${kind}Property_find $object $name] getValue]
    puts $restore "odb::db${kind}Property_create $finder [list $name] [list $value]"
  }
}

set restore [open $::env(RESULTS_DIR)/5_1_grt_restore.tcl w]
puts $restore "# Written by flow/order_write.tcl from 5_1_1_grt_flow.odb"
puts $restore {set block [ord::get_db_block]}
write_properties $restore $block {$block}
foreach inst [$block getInsts] {
  write_properties $restore $inst "\[\$block findInst [list [$inst getName]]\]"
}
foreach net [$block getNets] {
  write_properties $restore $net "\[\$block findNet [list [$net getName]]\]"
}
puts $restore "\$block setMinRoutingLayer [$block getMinRoutingLayer]"
puts $restore "\$block setMaxRoutingLayer [$block getMaxRoutingLayer]"
puts $restore "\$block setMinLayerForClock [$block getMinLayerForClock]"
puts $restore "\$block setMaxLayerForClock [$block getMaxLayerForClock]"

# DEF reads LOCKED back as FIRM
set locked [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  $inst getName
}]
puts $restore [list set locked $locked]
puts $restore {foreach name $locked { [$block findInst $name] setPlacementStatus LOCKED }}

foreach rule [$block getGlobalConnects] {
  set net [$rule getNet]
  set supply [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]
  puts $restore [list add_global_connection -net [$net getName] \
    -inst_pattern [$rule getInstPattern] -pin_pattern [$rule getPinPattern] $supply]
}
close $restore

# Settings that the rebuilt block must show again
set expected [open $::env(RESULTS_DIR)/5_1_grt_attributes.txt w]
puts $expected [join [block_attributes $block] \n]
close $expected
