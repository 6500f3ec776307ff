# ----------------------------------------------------------------------
# scan_reorder.tcl   Scan chains reordered by clock tree leaf
# ----------------------------------------------------------------------

namespace eval scan_reorder {
  variable pass_master {^(BUF|INV|HB|CKINV|CKBUF)}
  variable window_um   10.0
}

proc scan_reorder::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc scan_reorder::is_pass {inst} {
  variable pass_master
  return [regexp $pass_master [[$inst getMaster] getName]]
}

# The scan inputs and scan_out gate pins that a net reaches through
# buffers, as {kind iterm}
proc scan_reorder::stops {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match scan_out*_gate [$inst getName]]} {
        lappend found [list tail $iterm]
      } elseif {[is_pass $inst]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# One chain from its scan_in port: the net on its first scan input, its
# flops in order, and the scan_out gate pin after its last flop
proc scan_reorder::trace {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  set flops {}
  while {1} {
    set found [stops $net]
    if {[llength $found] != 1} {
      error "scan_reorder: chain $index reaches [llength $found] scan inputs after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind iterm
    if {$kind eq "tail"} { return [list $head $flops $iterm] }
    if {$head eq ""} { set head [$iterm getNet] }
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc scan_reorder::domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} break
    set source [$source getInst]
    if {[regexp {^u_(core|d2d|ring)_clock_mux[./]} [$source getName] -> root]} {
      return [dict get {core core d2d link ring ring} $root]
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_pass $source]} {
      set net [[$source getFirstInput] getNet]
    } else {
      break
    }
  }
  error "scan_reorder: the clock of [$inst getName] comes from no domain's clock mux"
}

proc scan_reorder::leaf {inst} {
  set driver [driver [[$inst findITerm CLK] getNet]]
  return [[$driver getInst] getName]
}

proc scan_reorder::centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Scan links whose two flops hang on different leaves
proc scan_reorder::crossings {chains} {
  set count 0
  foreach order $chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[leaf [lindex $order [expr {$i - 1}]]] ne [leaf [lindex $order $i]]} { incr count }
    }
  }
  return $count
}

# A buffer left without loads goes, and so do those that fed only it
proc scan_reorder::remove_unloaded {net} {
  if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set source [driver $net]
  if {$source eq "NULL" || ![is_pass [$source getInst]]} return
  set inst [$source getInst]
  set input [[$inst getFirstInput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_unloaded $input
}

# Units of one flop, or of both synchroniser stages, which stay in the
# order that stitching gave them
proc scan_reorder::units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {[string match *stage1_reg* [$inst getName]]} {
      incr i
      lappend units [list $inst [lindex $flops $i]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Units of one leaf group in nearest-neighbour order, from the one nearest
# the flop before them
proc scan_reorder::nearest_path {units previous} {
  set left {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend left [list $unit $x $y]
  }
  if {$previous eq ""} {
    lassign [lindex [lsort -real -index 1 $left] 0] unit x y
  } else {
    lassign [centre [list $previous]] x y
  }
  set path {}
  while {[llength $left]} {
    set best 0
    set distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] unit ux uy
      set d [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance eq "" || $d < $distance} { set best $i; set distance $d }
    }
    lassign [lindex $left $best] unit x y
    set left [lreplace $left $best $best]
    # The unit's last flop is where the chain leaves it
    lassign [centre [list [lindex $unit end]]] x y
    lappend path {*}$unit
  }
  return $path
}

# Manhattan length of every scan link, in um
proc scan_reorder::length {chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach order $chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
      lassign [centre [list [lindex $order [expr {$i - 1}]]]] x0 y0
      lassign [centre [list [lindex $order $i]]] x1 y1
      set total [expr {$total + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
  }
  return $total
}

# A domain's units cut into bands of equal flop count from south to
# north, as stitching cut them. Each band is one chain, and it runs east
# along its lower half and back west along its upper half. Inside each
# window of window_um along that way the units are grouped by leaf, the
# latest leaf first, so that a scan link between two leaves is captured
# no later than it launches.
proc scan_reorder::plan {units count} {
  variable window_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  set arrival [dict create]
  set located {}
  foreach unit $units {
    set name [leaf [lindex $unit 0]]
    if {![dict exists $arrival $name]} {
      set pin "[[lindex $unit 0] getName]/CLK"
      if {[catch {dict set arrival $name [expr {[clock_arrival $pin slow] + [clock_arrival $pin fast]}]}]} {
        dict set arrival $name 0.0
      }
    }
    lassign [centre $unit] x y
    lappend located [list $unit $x $y $name]
  }
  set located [lsort -real -index 2 $located]

  # Bands of equal flop count
  set remaining [tcl::mathop::+ {*}[lmap unit $units {llength $unit}]]
  set next 0
  set orders {}
  for {set band 0} {$band < $count} {incr band} {
    set target [expr {double($remaining) / ($count - $band)}]
    set taken {}
    set flops 0
    while {$next < [llength $located] && $flops < $target - 0.5} {
      lappend taken [lindex $located $next]
      incr flops [llength [lindex $located $next 0]]
      incr next
    }
    incr remaining -$flops

    # Lower half east, upper half west, window by window
    set half [expr {([llength $taken] + 1) / 2}]
    set order {}
    foreach group [list [lrange $taken 0 [expr {$half - 1}]] [lrange $taken $half end]] direction {1 -1} {
      set groups [dict create]
      foreach entry $group {
        lassign $entry unit x y name
        set window [expr {$direction * int(floor($x / ($window_um * $dbu)))}]
        dict lappend groups [list $window $name] $unit
      }
      set sorted {}
      dict for {key members} $groups {
        lassign $key window name
        lappend sorted [list $window [expr {-[dict get $arrival $name]}] $members]
      }
      foreach part [lsort -integer -index 0 [lsort -real -index 1 $sorted]] {
        lappend order {*}[nearest_path [lindex $part 2] [lindex $order end]]
      }
    }
    lappend orders $order
  }
  return $orders
}

proc scan_reorder::all {} {
  set block [ord::get_db_block]

  # Chains as stitched, by domain of their first flop
  set domains [dict create]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [trace $block $index] head flops tail
    set chain($index) [list $head $flops $tail]
    set domain [domain [lindex $flops 0]]
    dict lappend domains $domain [list $index [lindex [centre $flops] 1]]
  }

  set report {}
  set before {}
  set after {}
  set length_before {}
  set length_after {}
  dict for {domain entries} $domains {
    # Chains keep their ports and their order from south to north
    set indices [lmap entry [lsort -real -index 1 $entries] {lindex $entry 0}]
    set units {}
    set old {}
    foreach index $indices {
      lassign $chain($index) head flops tail
      lappend units {*}[units $flops]
      lappend old $flops
    }
    set new [plan $units [llength $indices]]
    lappend before [crossings $old]
    lappend length_before [length $old]

    # Rewire: every scan input and scan_out gate is disconnected first
    set freed {}
    foreach index $indices {
      lassign $chain($index) head flops tail
      foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend freed [$iterm getNet]
        $iterm disconnect
      }
      lappend freed [$tail getNet]
      $tail disconnect
    }
    foreach index $indices order $new {
      lassign $chain($index) head flops tail
      set previous $head
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      $tail connect $previous
      puts [format "Scan chain %2d (%s): %d flops, %s to %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
      lappend report [list $index [format "%-3d %-5s %5d  %s  %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]]
    }
    # A freed net can go with the buffer chain of another, so each is
    # looked up again by name
    foreach name [lsort -unique [lmap net $freed {$net getName}]] {
      remove_unloaded [$block findNet $name]
    }
    lappend after [crossings $new]
    lappend length_after [length $new]
  }
  # The stitching step's report is replaced by the final chains
  set file [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $file [join [lmap entry [lsort -integer -index 0 $report] {lindex $entry 1}] \n]
  close $file

  puts "Scan links between two leaves: [tcl::mathop::+ {*}$before] before reordering, [tcl::mathop::+ {*}$after] after"
  puts [format "Scan links: %.0f um before reordering, %.0f um after" \
    [tcl::mathop::+ {*}$length_before] [tcl::mathop::+ {*}$length_after]]
}

scan_reorder::all
estimate_parasitics -placement
