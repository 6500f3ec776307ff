# ----------------------------------------------------------------------
# eco_route.tcl   Reroute nets left in routing violations
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc

# Nets in the router's last report
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
set names {}
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
}
close $report

# Nets of pins that had no access point in an earlier attempt
set block [ord::get_db_block]
if {[file exists $::env(ECO_PINS)]} {
  set pins [open $::env(ECO_PINS) r]
  foreach pin [split [string trim [read $pins]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_route: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    dict set names [$net getName] 1
  }
  close $pins
}

# Their wires are removed and routed again around the rest, which stays.
# The supply nets keep their shapes.
global_route -start_incremental
set rerouted 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
puts "ECO: wires of $rerouted nets removed"

# The router reads every net again, which took about 9 minutes of pin
# access and 75 of its first pass at 3 threads on run r09's database
if {$rerouted} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  if {![design_is_routed]} {
    error "eco_route: nets are left unrouted"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
