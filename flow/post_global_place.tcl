# ----------------------------------------------------------------------
# post_global_place.tcl   Link anchors released, scan chains stitched
# ----------------------------------------------------------------------

# The link registers fixed by link_anchors.tcl are released, so that
# legalisation and repair can move them
foreach register [get_cells [all_registers -clock clk_d2d]] {
  set inst [sta::sta_to_db_inst $register]
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Chains are stitched by location, so they need the global placement,
# and the resizer and detailed placement that follow repair their nets
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "WARNING: $scan_stitch is missing, so the scan chains stay open"
}
