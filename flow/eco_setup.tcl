# ----------------------------------------------------------------------
# eco_setup.tcl   Threshold swaps for setup margin on the routed block
# ----------------------------------------------------------------------

# Cells on paths below the margin get the SLVT cell of the same function
# and size. The three flavours share one layout apart from the implant,
# so the routing stays as it is and no cell moves. Run r20 missed setup
# at SS by 1.1 ps where run r19, with the same global route, had passed
# by 1.1 ps: the router's result differs from run to run by that much.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_routed.odb 5_route.sdc

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set max_swaps    200

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# From the extraction session before this one
set spef $::env(RESULTS_DIR)/5_5_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts "Routed block before the swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# SLVT twin of a master, if it has the same outline
proc slvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> function]} { return "" }
  set twin [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return [$twin getName]
}

# Worst hold slack at any signal pin of an instance, over both corners
proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A swap is kept if hold at its pins stays above the repair margin, or
# does not get worse where it was already below it. Flip-flops count:
# the launching flop's clock-to-output is most of what SLVT saves here.
set report [open $::env(REPORTS_DIR)/5_6_setup_eco.rpt w]
puts $report [format "%-60s %-26s %-26s %9s %9s" Instance From To "Hold was" "Hold now"]
set swapped 0
set tried {}
while {$swapped < $max_swaps} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} continue
      if {[slvt_twin [[sta::sta_to_db_inst $inst] getMaster]] ne ""} { dict set candidates $name $inst }
    }
  }
  if {![dict size $candidates]} break

  dict for {name inst} $candidates {
    dict set tried $name 1
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set twin [slvt_twin $master]
    set before [hold_slack $inst]
    replace_cell $inst $twin
    set after [hold_slack $inst]
    if {$after < $hold_margin && $after < $before} {
      replace_cell $inst [$master getName]
      puts $report [format "%-60s %-26s %-26s %9.1f %9.1f  undone" $name [$master getName] $twin $before $after]
      continue
    }
    puts $report [format "%-60s %-26s %-26s %9.1f %9.1f" $name [$master getName] $twin $before $after]
    incr swapped
  }
}
close $report
puts "ECO: $swapped cells swapped to SLVT, report in 5_6_setup_eco.rpt"

# The parasitics are read again before the report, because that resets
# the worst-slack figure. After replace_cell, report_worst_slack -max
# read -5487.8 ps on run r21's database, while report_checks and the pin
# slacks that the loop above reads agreed with a session that made the
# swap before timing (+3.5 ps, and 23.8 ps of hold at the swapped flop).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts "Routed block after the swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/5_6_setup_eco.odb
