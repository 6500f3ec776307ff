# ----------------------------------------------------------------------
# floorplan_faults.tcl   Placed database with three planted faults
# ----------------------------------------------------------------------

# Deliberate test faults: check_floorplan.py must fail on the macro
# orientation, the pin sides and the scan chains of the database written
# here, and on chain 1's output gate. FAULT_INPUT is a placed database, FAULT_OUTPUT the faulty copy.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# A line-store macro turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm wclk] getNet] ne [[$inst findITerm rclk] getNet]} {
    set flipped [dict get {R0 MX MX R0 R180 MY MY R180} [$inst getOrient]]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient $flipped
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "flipped [$inst getName] to $flipped"
    break
  }
}

# scan_in[0] moved to the east edge
set die [$block getDieArea]
foreach pin [[$block findBTerm {scan_in[0]}] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]
  }
}
puts "moved scan_in\[0\] to the east edge"

# The first flops of the link chain and of a core chain trade scan inputs
set link_net [[$block findBTerm {scan_in[0]}] getNet]
set core_net [[$block findBTerm {scan_in[2]}] getNet]
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[$iterm isInputSignal]} {
      return [first_scan_input [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
}
set link_input [first_scan_input $link_net]
set core_input [first_scan_input $core_net]
set link_source [$link_input getNet]
set core_source [$core_input getNet]
$link_input disconnect
$core_input disconnect
$link_input connect $core_source
$core_input connect $link_source
puts "crossed the scan inputs of [[$link_input getInst] getName] and [[$core_input getInst] getName]"

# Chain 1's output gate enabled by scan_en in place of scan_mode
set gate [$block findInst scan_out1_gate]
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_net [[[$iterm getInst] getFirstOutput] getNet]
    break
  }
}
[$gate findITerm B] disconnect
[$gate findITerm B] connect $scan_en_net
puts "enabled [$gate getName] by [$scan_en_net getName]"

write_db $::env(FAULT_OUTPUT)
