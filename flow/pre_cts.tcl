# ----------------------------------------------------------------------
# pre_cts.tcl   Clock roots and macro clock pins before the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Clock multiplexers at the domain roots
# ----------------------------------------------------------------------

# Each multiplexer goes on the row next to its functional clock pin, so
# that the tree of its domain starts at that pin. The placer had pulled
# all three toward scan_clk on the west edge. They are fixed there, so
# that legalisation moves the cells around them and not them: the south
# band is full, and a movable multiplexer ended 35 um from its pin.
# Each also becomes the SLVT AO22x2, faster at SS than the RVT cell of
# the RTL, on the same footprint.
source [file join [file dirname [info script]] clock_queries.tcl]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

foreach {domain port} {core clk_core d2d clk_d2d ring clk_ring} {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    error "pre_cts: no clock multiplexer u_${domain}_clock_mux.u_mux"
  }
  $mux swapMaster $mux_master
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$mux getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$mux getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  fix_on_row $mux $x $y
  lassign [$mux getLocation] x y
  puts [format "Clock root %s at %.2f %.2f um" [$mux getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
check_placement

# Slew repair
# Moving the multiplexers stretched their select nets from the scan_mode
# inverter across the die (636 ps of slew at SS in run r09), and the
# flow's repair after global routing is skipped. The resizer runs here,
# ahead of the edits below: after the tree scripts' edits it crashed in
# repair_design (signal 11 in findFlatDbNet).
estimate_parasitics -placement
repair_design_helper
detailed_placement

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder would put the register files on a macro tree of
# their own, clocked far from the flip-flops. Their clock pins are taken
# off the clock nets here and hung on the finished register tree by
# post_cts.tcl, at an arrival chosen against the flip-flops. The LEF
# calls the clock pins signals, so they are found by name, and each
# pin's clock net is kept as a property of its macro.
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    incr taken
    odb::dbStringProperty_create $inst ${pin}_net [$net getName]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off their nets: $taken"
if {$taken != 20} {
  error "pre_cts: expected 20 macro clock pins, found $taken"
}

# ----------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree
# is routed on M4 and above. M5's values keep the builder from adding
# stages for resistance that the routed tree will not have.
set_wire_rc -clock -layer M5
