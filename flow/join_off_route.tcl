# ----------------------------------------------------------------------
# join_off_route.tcl   Detailed route of the JOIN_OFF change
# ----------------------------------------------------------------------

# Only the nets of the change are routed. The database still holds the
# release's guides of every net, and with them the router's later passes
# ripped up release nets around markers that it finds in the release's
# own wires (about 600 on M1 and M2 on run r26's database, which the
# sign-off routing check passed). The guides of every other net are
# therefore cleared, so the router keeps their wires exactly, and the
# markers left at the end are checked to lie on release nets only. It
# reads the whole block again, about 20 GB.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_netlist.odb eco_0_release.sdc
source [file join $::env(DESIGN_DIR) join_off_queries.tcl]

set block [ord::get_db_block]
set changed [dict create]
set list [open $::env(RESULTS_DIR)/eco_1_nets.txt]
while {[gets $list line] >= 0} {
  dict set changed [lindex $line 1] [lindex $line 0]
}
close $list

set cleared 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || ![llength [$net getGuides]]} continue
  $net clearGuides
  incr cleared
}
puts "Guides kept on [dict size $changed] nets of the change, cleared on $cleared"

# The first pass cuts the block into workers of 7 gcells from the gcell
# grid's origin. On the release's grid a worker edge at x = 135.66 um cut
# the SE pin of g_queue[27].g_entry[6].slot[5], whose wire lies on one
# side of the edge and whose access points on the other, and the router
# stopped there twice (DRT-1231). The grid's first gcell is widened to
# six, which moves every worker edge by 2 gcells, to where the release's
# own second pass cut the block. The guides keep their gcell edges.
set grid  [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set step  [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
$grid resetGrid
$grid addGridPatternX [lindex $lines_x 6] [expr {[llength $lines_x] - 6}] $step
$grid addGridPatternY [lindex $lines_y 6] [expr {[llength $lines_y] - 6}] $step

# The new branches were clean after the second pass on run r26's
# database, and later passes only revisit the release's markers, which
# they cannot move.
set passes 3
set started [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $passes
puts [format "Detailed route: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
if {![design_is_routed]} {
  error "join_off_route: nets are left unrouted"
}

set markers [route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt $changed]
puts "Router markers left: [lindex $markers 0], on nets of the change: [llength [lindex $markers 1]]"
if {[llength [lindex $markers 1]]} {
  error "join_off_route: markers on nets of the change: [join [lindex $markers 1] {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_routed.odb
