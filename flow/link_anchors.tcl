# ----------------------------------------------------------------------
# link_anchors.tcl   Link registers fixed beside clk_d2d for placement
# ----------------------------------------------------------------------

# Left to the placer, the completion FIFO's entries and the transmit
# FIFO's read side followed their core-side readers to about 100 um from
# clk_d2d, and the link tree's far leaves then made it 236 ps at SS. Every
# link register except the receive data slices, which lie under their
# line-store channels, is fixed in the south band around the clock pin
# for global placement, which draws its logic after it. A placement
# region does not serve here: the global placer counts every fixed cell
# of the core into the region and diverges (GPL-0307).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set anchor_half_width 24.0
set anchor_rows        2
set keep_out           2.0

# South band, from the core's edge to the keep-out under the line store
set store_bottom ""
foreach inst [$block getInsts] {
  if {[string match *u_line_store* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$store_bottom eq "" || $bottom < $store_bottom} { set store_bottom $bottom }
  }
}
if {$store_bottom eq ""} {
  error "link_anchors: the line-store macros are not placed"
}

set core   [$block getCoreArea]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set x0     [expr {$middle - round($anchor_half_width * $dbu)}]
set y0     [$core yMin]
set y1     [expr {$store_bottom - round($keep_out * $dbu)}]

# Link registers by name, so that each unit's registers stay together
set anchors {}
foreach register [get_cells [all_registers -clock clk_d2d]] {
  set inst [sta::sta_to_db_inst $register]
  if {[string match *ls_wr_data* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lappend anchors $inst
}
if {[llength $anchors] == 0} {
  error "link_anchors: no link register found"
}
set anchors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchors]

# Columns spread evenly from west to east, each filled from south to
# north on every anchor_rows-th row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set per_column [expr {($y1 - $y0) / ($anchor_rows * $row_height)}]
set columns    [expr {([llength $anchors] + $per_column - 1) / $per_column}]
set pitch_x    [expr {round(2 * $anchor_half_width * $dbu / $columns)}]
set index 0
foreach inst $anchors {
  set column [expr {$index / $per_column}]
  set row    [expr {$index % $per_column}]
  $inst setLocation [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $row * $anchor_rows * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "Link anchors: %d registers in %d columns within %.1f um of clk_d2d" \
  [llength $anchors] $columns $anchor_half_width]
