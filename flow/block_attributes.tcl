# ----------------------------------------------------------------------
# block_attributes.tcl   Block, net and instance settings as text
# ----------------------------------------------------------------------

# Sorted lines, so that two databases of one design compare by name
# whatever order they hold their objects in
proc block_attributes {block} {
  set lines {}
  foreach method {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
    lappend lines "block $method [$block $method]"
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    lappend lines "net [$net getName] [$net getSigType] [$net getWireType] $rule [$net isSpecial] [$net isDoNotTouch] [llength [$net getGuides]]"
  }
  foreach inst [$block getInsts] {
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient] [$inst getLocation] [$inst isDoNotTouch]"
  }
  foreach bterm [$block getBTerms] {
    lappend lines "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [$bterm getFirstPinPlacementStatus]"
  }
  return [lsort $lines]
}
