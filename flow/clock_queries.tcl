# ----------------------------------------------------------------------
# clock_queries.tcl   Clock arrival and tree queries for the hooks
# ----------------------------------------------------------------------

# Latest rising clock edge at a pin, in ps after the clock's own edge,
# at one corner. Scan clock arrivals are left out.
proc clock_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { error "clock_arrival: no pin $name" }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner || $clock eq "scan_clk"} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "clock_arrival: no clock reaches $name at $corner" }
  return $latest
}

# Nets of one tree below its root multiplexer, and the clock pins of
# its registers, through buffers, inverters and clock gates. Only nets
# ahead of the gates can feed a macro.
proc clock_tree {mux} {
  set nets {}
  set sinks {}
  set queue [list [list [[$mux findITerm Y] getNet] 1]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net ungated
    set queue [lrange $queue 1 end]
    # The tree builder's dummy loads drive nothing
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$ungated} { lappend nets $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $ungated]
      } elseif {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 0]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return [list $nets $sinks]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    set nearest [expr {min($nearest, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
  }
  return $nearest
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}


# A cell fixed on the nearest row to a point, stepped along the row past
# the fixed cells already there
proc fix_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set y [[$row getBBox] yMin]

  # Fixed cells on the row (taps, other roots) are stepped around
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$other getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} { lappend taken [list [$box xMin] [$box xMax]] }
  }
  set start [expr {$origin + (($x - $origin) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
    }
    if {$free} break
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Fixed cells that overlap another fixed cell are set down again, since
# the legaliser moves neither. On run r15's RTL the tree step ended with
# two such overlaps beside the link multiplexer (DPL-0033).
proc refix_overlaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set moved {}
  dict for {y cells} $rows {
    set reach ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {$reach ne "" && $x_min < $reach && [[$inst getMaster] getType] eq "CORE"} {
        lappend moved $inst
        continue
      }
      set reach [expr {$reach eq "" ? $x_max : max($reach, $x_max)}]
    }
  }
  foreach inst $moved {
    puts "Fixed cell [$inst getName] overlaps another and is set down again"
    fix_on_row $inst {*}[$inst getLocation]
  }
  return [llength $moved]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Pins as {x y iterm} members, for the clustering procs
proc pin_members {iterms} {
  set members {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend members [list $x $y $iterm]
  }
  return $members
}

# Worse of the rising and falling slew at a pin, over the loaded corners,
# or "" for a pin that timing does not know
proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# One buffer driving the given loads of a net, at their centre. The
# cells are made in the database directly: this runs after the flow has
# estimated parasitics, and the resizer's insert_buffer then stops on
# the nets changed here (EST-0104).
proc buffer_loads {loads master prefix} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set index 0
  while {[$block findInst $prefix$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$index]
  set output [odb::dbNet_create $block ${prefix}net$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Loads sorted along one axis, cut into equal bands of at most size
# loads, one buffer each. Returns the number of buffers.
proc buffer_in_bands {members size master prefix} {
  set count [expr {([llength $members] + $size - 1) / $size}]
  set step  [expr {([llength $members] + $count - 1) / $count}]
  set buffers 0
  for {set i 0} {$i < [llength $members]} {incr i $step} {
    buffer_loads [lmap member [lrange $members $i [expr {$i + $step - 1}]] {lindex $member 2}] $master $prefix
    incr buffers
  }
  return $buffers
}

# A point offset dbu units out from a macro pin, on the macro's nearer
# vertical edge
proc beside_pin {iterm offset} {
  lassign [$iterm getAvgXY] ok x y
  set box [[$iterm getInst] getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  return [list [expr {$x + $side * $offset}] $y]
}

# Sinks below a net through buffers, which are collected
# for removal. Clock gates are sinks here.
proc collect_sinks {net sinks_name buffers_name} {
  upvar 1 $sinks_name sinks $buffers_name buffers
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { collect_sinks $out sinks buffers }
    } else {
      lappend sinks $iterm
    }
  }
}

# A clock buffer whose loads see more than limit ps of slew at SS gets
# the next stronger cell. A BUFx24 that is still over gets a copy on its
# own input net, and its loads are halved across the longer side between
# the two, so that every load keeps its depth in the tree.
# Under the slew rule of the tree (CLOCK_TREE_RULE slew) the driver's own
# output pin counts as well, because a macro clock pin's library measures
# slew from 20 to 80% and reads a quarter lower than the driver. Clock
# gates then climb their own ladder, and the size that a gate reaches is
# kept in clock_gate_floor, below which the arrival sizing must not go.
proc clock_drivers_against_slew {limit} {
  set block [ord::get_db_block]
  set buffer_sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set slew_rule [expr {$::env(CLOCK_TREE_RULE) eq "slew"}]
  set gate_sizes {}
  if {$slew_rule} {
    set gate_sizes {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
                    ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  }
  for {set round 0} {$round < 6} {incr round} {
    set upsized 0
    set copies 0
    set unmet 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set output [net_driver $net]
      if {$output eq "NULL"} continue
      set driver [$output getInst]
      set master [[$driver getMaster] getName]
      set index [lsearch $buffer_sizes $master]
      set gate_index [lsearch $gate_sizes $master]
      if {$index < 0 && $gate_index < 0} continue
      set loads [input_loads $net]
      set worst 0.0
      set judged $loads
      if {$slew_rule} { lappend judged $output }
      foreach iterm $judged {
        set slew [pin_slew $iterm]
        if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
      }
      if {$worst <= $limit} continue
      if {$gate_index >= 0} {
        if {$gate_index == [llength $gate_sizes] - 1} {
          puts [format "Clock gate %s (%s) stays at %.1f ps" [$driver getName] $master $worst]
          incr unmet
          continue
        }
        set stronger [lindex $gate_sizes [expr {$gate_index + 1}]]
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        set ::clock_gate_floor([$driver getName]) $stronger
        incr upsized
        continue
      }
      if {$index < [llength $buffer_sizes] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]]
        # A fixed cell grows over its fixed neighbours unless it is set
        # down again
        if {[$driver getPlacementStatus] in {FIRM LOCKED FIXED}} { fix_on_row $driver {*}[$driver getLocation] }
        incr upsized
        continue
      }
      # A copy would load its input net, and the clock multiplexers
      # (AO22x2) slow by about 5.5 ps at SS for each buffer input
      set input [[$driver findITerm A] getNet]
      set feeder [net_driver $input]
      if {[llength $loads] < 2} continue
      if {$feeder ne "NULL" && [string match AO* [[[$feeder getInst] getMaster] getName]]} continue
      set members [pin_members $loads]
      set xs [lmap member $members {lindex $member 0}]
      set ys [lmap member $members {lindex $member 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set members [lsort -integer -index $axis $members]
      set half [expr {[llength $members] / 2}]
      set copy [buffer_loads [lmap member [lrange $members $half end] {lindex $member 2}] \
        [[$driver getMaster] getName] clock_copy_]
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $input
      # A fixed driver (a trunk or root beside its multiplexer) keeps its
      # place, and its copy is fixed beside it. A driver fed from a port
      # keeps its place too, and its copy goes beside it, so that the
      # port's own net stays short.
      if {[$driver getPlacementStatus] in {FIRM LOCKED FIXED}} {
        lassign [$driver getLocation] x y
        fix_on_row $copy [expr {$x + [[$driver getMaster] getWidth]}] $y
      } elseif {$feeder eq "NULL"} {
        $copy setLocation {*}[$driver getLocation]
      } else {
        set kept [lrange $members 0 [expr {$half - 1}]]
        $driver setLocation [expr {round([mean [lmap member $kept {lindex $member 0}]])}] \
          [expr {round([mean [lmap member $kept {lindex $member 1}]])}]
      }
      incr copies
    }
    puts "Clock drivers against slew, round $round: $upsized drivers upsized, $copies copied, $unmet gates at their largest size"
    if {!$upsized && !$copies} break
    if {$copies} { detailed_placement }
    estimate_parasitics -placement
  }
}
