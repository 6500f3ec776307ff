# ----------------------------------------------------------------------
# join_off_route.tcl   Detailed route of the JOIN_OFF change
# ----------------------------------------------------------------------

# Only the nets of the change and the release nets beside its cells are
# routed. The guides of every other net are cleared, so the router keeps
# their wires, and the markers left at the end are checked to lie on
# release nets whose wires the route kept. It reads the whole block
# again, about 20 GB.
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

# The router left the new flip-flop's clock and scan-enable pins apart
# from the kept wires of their nets on run r27's database (two opens in
# the sign-off LVS check), so those two nets lose their wires here and
# are routed again whole from their guides.
dict for {name kind} $changed {
  if {$kind ne "pin_added"} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "Wires removed before the route: $name"
}

# Release nets whose M1 or M2 wires pass over a cell on a new or rewired
# net, or within 0.1 um of it, keep their guides too, so that the router can
# move them off the new pins. Without them, three shorts on M2 stayed
# at new and rewired pins on run r27's database.
set halo [expr {[$block getDbUnitsPerMicron] / 10}]
set boxes {}
dict for {name kind} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || $kind eq "pin_added"} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set boxes [lsort -unique $boxes]

# Wires before the route, to find the nets that it changes
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [wire_text $net] }
}

set nearby [dict create]
dict for {name shapes} $before {
  if {[dict exists $changed $name]} continue
  foreach {layer sx0 sy0 sx1 sy1} $shapes {
    if {$layer ni {M1 M2}} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
      dict set nearby $name 1
      break
    }
    if {[dict exists $nearby $name]} break
  }
}

# The router reads the kept wires of a net under a non-default rule
# without their taper marks. It then takes the release's tapered clock
# pin access for spacing faults against the rails (594 markers on run
# r27's database, which the sign-off routing and DRC checks passed),
# reroutes clock nets to clear them, and writes every such net back
# without the marks. The release nets are therefore routed under the
# default rule, which has the same widths, and each release net whose
# path the route keeps gets its own wire back afterwards from a copy
# held in a scratch child block.
set release_wires [odb::dbBlock_create $block eco_release_wires]
set copies [dict create]
set rules  [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create [odb::dbNet_create $release_wires $name]]
    $copy append $wire
    dict set copies $name $copy
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules $name $rule
    $net setNonDefaultRule NULL
  }
}
puts "Release wires copied: [dict size $copies]; non-default rules lifted for the route: [dict size $rules]"

set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || [dict exists $nearby $name] || ![llength [$net getGuides]]} continue
  $net clearGuides
  incr cleared
}
puts "Guides kept on [dict size $changed] nets of the change and [dict size $nearby] release nets beside its cells, cleared on $cleared"
set record [open $::env(RESULTS_DIR)/eco_2_route_nets.txt w]
foreach name [lsort [dict keys $nearby]] { puts $record "beside $name" }
close $record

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

# On run r26's database the marker count settled at pass 2, and later
# passes only revisit the release's markers, which they cannot move.
# The router stops after pass 3.
set last_pass 3
set started [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $last_pass
puts [format "Detailed route: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
if {![design_is_routed]} {
  error "join_off_route: nets are left unrouted"
}

# Release nets whose wires the route changed, and the release wire back
# on every other one
set rerouted {}
set elsewhere 0
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $rules $name]} { $net setNonDefaultRule [dict get $rules $name] }
  if {[$net isSpecial] || [dict exists $changed $name] || ![dict exists $before $name]} continue
  if {[wire_text $net] ne [dict get $before $name]} {
    lappend rerouted $name
    if {![dict exists $nearby $name]} { incr elsewhere }
    continue
  }
  if {![dict exists $copies $name]} continue
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [dict get $copies $name]
  incr restored
}
odb::dbBlock_destroy $release_wires
puts "Release wires put back: $restored"

orfs_write_db $::env(RESULTS_DIR)/5_5_routed.odb

set record [open $::env(RESULTS_DIR)/eco_2_route_nets.txt a]
foreach name [lsort $rerouted] { puts $record "rerouted $name" }
close $record
puts "Release nets rerouted: [llength $rerouted] ($elsewhere of them not beside the change)"

# Every marker left must lie on release wires that the route kept
foreach name $rerouted { dict set changed $name rerouted }
set markers [route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt $changed]
puts "Router markers left: [lindex $markers 0], on nets of the change or rerouted: [llength [lindex $markers 1]]"
if {[llength [lindex $markers 1]]} {
  error "join_off_route: markers on nets of the change or rerouted: [join [lindex $markers 1] {, }]"
}
