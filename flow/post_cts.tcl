# ----------------------------------------------------------------------
# post_cts.tcl   Macro clocks, port budgets and repair on the tree
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source [file join $flow_dir hold_cells.tcl]
source [file join $flow_dir clock_queries.tcl]
source [file join $flow_dir parasitics_estimate.tcl]

# The link tree is rebuilt before anything is timed on the tree
source [file join $flow_dir link_tree.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only
# now. SDC_FILE is erased at this stage, so the flow SDC comes under a
# name of its own.
set ::clock_tree_built 1
source $::env(SANOK_FLOW_SDC)
estimate_parasitics -placement

# The core gates are rebuilt on the timed tree
source [file join $flow_dir core_tree.tcl]

# ----------------------------------------------------------------------
# Macro clock pins onto the register trees
# ----------------------------------------------------------------------

# Each core macro clock pin (both clocks of each hash bank and the read
# clocks of the line store) gets a buffer of its own next to the pin, fed
# from the core tree net whose arrival brings the pin closest to 20 ps
# ahead of the mean flip-flop arrival at SS, inside the specification's
# 35 ps lead. The root net is left out, so that the multiplexer drives
# only its tree. The write clocks of the line store are on the link tree
# already (link_tree.tcl).
set core_lead    20.0
set macro_buffer BUFx4f_ASAP7_75t_L

# A BUFx4f reads 84 ps at its output at SS into the 25 fF clock pin
# (run r28). Under the slew rule a BUFx12f takes the pin, which its SS
# table gives 34 ps.
if {$::env(CLOCK_TREE_RULE) eq "slew"} { set macro_buffer BUFx12f_ASAP7_75t_L }
set macro_buffer_master [[ord::get_db] findMaster $macro_buffer]
set pin_offset   [expr {round(3.0 * $dbu)}]

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set property [odb::dbStringProperty_find $inst ${pin}_net]
    if {$property eq "NULL" || [[$inst findITerm $pin] getNet] ne "NULL"} continue
    set root [net_driver [$block findNet [$property getValue]]]
    lappend macro_pins [list $inst $pin [$root getInst]]
  }
}
if {[llength $macro_pins] != 12} {
  error "post_cts: expected 12 core macro clock pins off their trees, found [llength $macro_pins]"
}

foreach mux [lsort -unique [lmap entry $macro_pins {lindex $entry 2}]] {
  set mux_name [$mux getName]
  lassign [clock_tree $mux] tree_nets($mux_name) sinks
  set arrivals {}
  foreach sink $sinks { lappend arrivals [clock_arrival $sink slow] }
  set target($mux_name) [expr {[mean $arrivals] - $core_lead}]
  puts [format "Tree of %s: %d sinks, %.1f to %.1f ps at SS, mean %.1f ps" $mux_name \
    [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  foreach net $tree_nets($mux_name) {
    set driver [net_driver $net]
    set net_arrival([$net getName]) [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
  }
}

# Link tree, receive flip-flops and line-store write clocks
set link_mux [$block findInst u_d2d_clock_mux.u_mux]
lassign [clock_tree $link_mux] link_nets link_sinks
set arrivals [lmap sink $link_sinks {clock_arrival $sink slow}]
set receive {}
foreach cell [get_fanout -from [get_ports d2d_rx_*] -flat -only_cells -endpoints_only] {
  if {[sta::find_pin "[get_full_name $cell]/CLK"] ne "NULL"} {
    lappend receive [clock_arrival "[get_full_name $cell]/CLK" slow]
  }
}
set writes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm wclk] getNet] ne "NULL"
      && [odb::dbStringProperty_find $inst wclk_net] ne "NULL"
      && [[odb::dbStringProperty_find $inst wclk_net] getValue] eq [[[$link_mux findITerm Y] getNet] getName]} {
    lappend writes [clock_arrival "[$inst getName]/wclk" slow]
  }
}
puts [format "Link tree: %d sinks, %.1f to %.1f ps at SS, receive flip-flops %.1f to %.1f ps, write clocks %.1f to %.1f ps" \
  [llength $link_sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [tcl::mathfunc::min {*}$receive] [tcl::mathfunc::max {*}$receive] \
  [tcl::mathfunc::min {*}$writes] [tcl::mathfunc::max {*}$writes]]

# Pick the feeding net from a buffer delay estimate, then measure and
# pick again with the delay seen, three rounds at most
set estimate [dict create]
foreach entry $macro_pins {
  lassign $entry inst pin mux
  set location($inst,$pin) [beside_pin [$inst findITerm $pin] $pin_offset]
  dict set estimate "$inst,$pin" 25.0
}

for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach entry $macro_pins {
    lassign $entry inst pin mux
    set key "$inst,$pin"
    set goal $target([$mux getName])
    lassign $location($key) x y
    set best ""
    foreach net [lrange $tree_nets([$mux getName]) 1 end] {
      set distance [net_distance $net $x $y]
      set predicted [expr {$net_arrival([$net getName]) + [dict get $estimate $key] + 0.4 * $distance}]
      set score [expr {abs($predicted - $goal) + 0.2 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net] }
    }
    set net [lindex $best 1]
    set iterm [$inst findITerm $pin]
    if {$round == 0} {
      set name "clock_macro_[llength [array names feed]]"
      set buffer [odb::dbInst_create $block $macro_buffer_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed($key) $net
      incr changed
    } elseif {$net ne $feed($key)} {
      set input [[[net_driver [$iterm getNet]] getInst] findITerm A]
      $input disconnect
      $input connect $net
      set feed($key) $net
      incr changed
    }
  }
  if {!$changed} break

  estimate_parasitics -placement
  foreach entry $macro_pins {
    lassign $entry inst pin mux
    set key "$inst,$pin"
    set arrival [clock_arrival "[$inst getName]/$pin" slow]
    dict set estimate $key [expr {$arrival - $net_arrival([$feed($key) getName]) \
      - 0.4 * [net_distance $feed($key) {*}$location($key)]}]
  }
}

# A pin whose nearest nets all arrive early keeps its feed and gets up to
# three more buffers in series. In run r09 the read clock of line-store
# macro 5 was left 35 ps early at this step and 52.5 ps early after
# global routing, where the specification allows 35.
set macro_early 10.0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach entry $macro_pins {
    lassign $entry inst pin mux
    set iterm [$inst findITerm $pin]
    set early [expr {$target([$mux getName]) - [clock_arrival "[$inst getName]/$pin" slow]}]
    if {$early <= $macro_early} continue
    set buffer [buffer_loads [list $iterm] $macro_buffer clock_macro_delay_]
    $buffer setLocation {*}$location($inst,$pin)
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}

# The macro buffers joined tree nets whose drivers were sized without
# them. In run r11 one such input read 104 ps of clock slew at TT.
clock_drivers_against_slew 50.0

foreach entry $macro_pins {
  lassign $entry inst pin mux
  set name "[$inst getName]/$pin"
  puts [format "Macro clock %-45s target %6.1f  SS %6.1f  FF %6.1f ps  from %s" $name \
    $target([$mux getName]) [clock_arrival $name slow] [clock_arrival $name fast] [$feed($inst,$pin) getName]]
}
detailed_placement

# Scan chains reordered by leaf, now that the leaves exist
source [file join $flow_dir scan_reorder.tcl]

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# Setup is repaired on the built tree before any hold cell goes in, so
# that the hold cells below are refused where a path has no setup slack
# to give. In the first pass, hold repair with setup violations allowed
# put 100 to 120 ps delay cells on order-queue paths that then missed
# setup by 245 ps. The iteration limit bounds each round of the repair
# and not the whole: on the first full pass it made 871 moves in about
# 20 minutes and stopped at -144.7 ps on the transmit outputs, whose
# flip-flops sat late on the link tree.
# The repair reads a global route, because the placement estimate was
# 80 to 106 ps optimistic on the order-queue and arbiter nets, which are
# routed around the hash banks (run r14's record).
puts "Tree step before setup repair, placement estimate:"
report_worst_slack -max
routed_repair_begin
puts "Tree step before setup repair, global routing:"
report_worst_slack -max
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 150 -verbose
routed_repair_end
report_worst_slack -max

# ----------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------

# The HB delay cells are the smallest way to add hold delay. The platform
# bars them with every *xp* cell, so they are freed here in LVT and RVT
# only, which keeps SLVT off the hold paths.
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
set hold_margin [expr {double($::env(HOLD_SLACK_MARGIN))}]

# Scan clock legs
# scan_clk runs from the west edge to the three clock multiplexers through
# the tree builder's buffers and their copies. One leg, a single 98 um
# net from a copy beside the root to the buffer at the link multiplexer,
# read 60.2 ps of clock slew at TT after routing in run r24 (55.0 ps in
# run r23's route of the same placement), against the 60 ps limit. A leg
# net longer than scan_leg_length gets a repeater halfway along. The legs
# of 68 and 70 um to the ring and core multiplexers read 27.0 and 38.2 ps.
set scan_leg_length 80.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Under the slew rule scan_clk drives one buffer beside its port. The
# port's driving cell (a BUFx4 in both SDCs) took the root buffer and its
# two copies, 13 fF over 51 um, to 68.2 ps at SS in run r28.
if {$::env(CLOCK_TREE_RULE) eq "slew"} {
  set port [[ord::get_db_block] findBTerm scan_clk]
  set loads [input_loads [$port getNet]]
  if {[llength $loads] > 1} {
    set port_buffer [buffer_loads $loads BUFx12f_ASAP7_75t_SL scan_port_buffer_]
    set box [$port getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    detailed_placement
    puts "Scan clock port: [llength $loads] loads behind [$port_buffer getName]"
  }
}
set leg_nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
set repeaters 0
while {[llength $leg_nets]} {
  set net [lindex $leg_nets 0]
  set leg_nets [lrange $leg_nets 1 end]
  set loads [input_loads $net]
  set driver [net_driver $net]
  set box [$net getTermBBox]
  set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  if {$driver ne "NULL" && $length > $scan_leg_length} {
    lassign [$driver getAvgXY] ok driver_x driver_y
    set repeater [buffer_loads $loads BUFx24_ASAP7_75t_SL scan_leg_repeater_]
    lassign [$repeater getLocation] load_x load_y
    $repeater setLocation [expr {round(($driver_x + $load_x) / 2.0)}] [expr {round(($driver_y + $load_y) / 2.0)}]
    puts [format "Scan clock leg %s: %.1f um, repeater %s" [$net getName] $length [$repeater getName]]
    incr repeaters
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend leg_nets [[$inst findITerm Y] getNet]
  }
}
puts "Scan clock legs: $repeaters repeaters"
if {$repeaters} {
  detailed_placement
  estimate_parasitics -placement
}

# Shift-mode link clock. In shift mode every port is timed from
# scan_clk's mean register arrival, which the core tree sets, and the
# transmit flip-flops on the link tree launch about 70 ps before it at
# FF. Their outputs keep under 10 ps of functional setup slack at SS, so
# the delay goes on scan_clk's input to the link multiplexer, which only
# shift mode uses, and is sized against sign-off's reference at each
# corner.
hold_cells::shift_link_delay $hold_margin
detailed_placement
estimate_parasitics -placement

# Receive port hold. The adapter holds its data 60 ps after the clock edge at the pin, and
# receive hold is worst at SS, where the link tree is slowest. Each D2D
# input register gets a chain of HB4 delay cells in front of its D pin,
# sized from its hold slack at SS, in two rounds.
set receive_cell  HB4xp67_ASAP7_75t_R
set receive_delay 75.0
set receive_pins {}
foreach cell [get_fanout -from [get_ports {d2d_rx_* d2d_tx_credit}] -flat -only_cells -endpoints_only] {
  set pin [sta::find_pin "[get_full_name $cell]/D"]
  if {$pin ne "" && $pin ne "NULL"} { lappend receive_pins $pin }
}
set receive_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
for {set round 0} {$round < 2} {incr round} {
  set added 0
  foreach pin $receive_pins {
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin -corner slow] 0] slack]
    set count [expr {int(ceil(($receive_margin - $slack) / $receive_delay))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $receive_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_d2d_ -net_name hold_d2d_net
      incr added
    }
  }
  estimate_parasitics -placement
  puts "Receive hold round $round: $added delay cells on [llength $receive_pins] registers"
}
detailed_placement
estimate_parasitics -placement

# Scan and macro input hold. Most hold misses are on scan inputs (a QN
# wired to the next SI on another leaf) and on macro inputs (50 ps of
# hold). The resizer takes them one endpoint a second, so they are padded
# here from each pin's slack at both corners.
array unset need
foreach corner {slow fast} {
  # A path from a scan_in port is read against sign-off's reference,
  # since the flow's register can drift from the mean once the core
  # gates are rebuilt
  set offset [hold_cells::reference_offset $corner]
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr {$hold_margin + abs($offset)}]] {
    set slack [get_property $path slack]
    if {[[get_property $path startpoint] is_top_level_port]} { set slack [expr {$slack + $offset}] }
    if {$slack >= $hold_margin} continue
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      set kind scan
    } elseif {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind macro
    } else {
      continue
    }
    set need($name) [list $kind $pin]
    set deficit($name,$corner) [expr {$hold_margin - $slack}]
  }
}
set padded [dict create scan 0 macro 0]
foreach name [array names need] {
  lassign $need($name) kind pin
  set need_slow [expr {[info exists deficit($name,slow)] ? $deficit($name,slow) : 0.0}]
  set need_fast [expr {[info exists deficit($name,fast)] ? $deficit($name,fast) : 0.0}]
  foreach cell [hold_chain $need_slow $need_fast $hold_cells::steps] {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_${kind}_ -net_name hold_${kind}_net
    dict incr padded $kind
  }
}
puts "Hold cells placed by slack: $padded"
detailed_placement
estimate_parasitics -placement

# Hold and setup repair on a new global route. The setup repair above
# is judged on its own route, which it keeps up to date, and a new route
# of the same placement reads much worse. In run r15 the repair ended at
# -58.8 ps, a new route of that database read -117.3 ps (one buffered
# net on the completion path took 54 ps of wire delay), and a new route
# after the hold cells -128.3 ps, with no hold cell on a failing path.
# Setup is therefore repaired again on a new route once the delay cells
# are in. Hold is repaired first, so that its cells are refused by routed
# setup slack, and the setup pass removes no buffers, since it could
# take hold cells out.
routed_repair_begin
repair_hold_setup_hold 5
routed_repair_end
name_hold_cells
if {[refix_overlaps]} { detailed_placement }
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Receive hold is planned at SS, so it is read at both corners
foreach corner {slow fast} {
  puts "Receive port hold at $corner"
  report_checks -path_delay min -from [get_ports d2d_rx_*] -corner $corner -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
report_tns

puts "Tree step end, global routing:"
routed_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
