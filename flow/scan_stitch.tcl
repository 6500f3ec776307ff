# ----------------------------------------------------------------------
# scan_stitch.tcl   Stitch the scan chains by location
# ----------------------------------------------------------------------

# Chains by domain, in the order of scan_in and scan_out
set scan_stitch_plan {
  link  {0}
  ring  {1}
  core  {2 3 4 5 6 7 8 9 10 11 12 13 14 15}
}

proc scan_stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_stitch_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc scan_stitch_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [scan_stitch_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[regexp {^u_(core|d2d|ring)_clock_mux[./]} [$source getName] -> root]} {
      return [dict get {core core d2d link ring ring} $root]
    }
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[scan_stitch_is_buffer $source]} {
      set net [[$source getFirstInput] getNet]
    } else {
      break
    }
  }
  error "The clock of [$inst getName] does not come from a domain's clock mux."
}

proc scan_stitch_buffer {block name vt location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net behind an input port's buffer, which is added where the port
# had no load before
proc scan_stitch_input_net {block name buffer_name near} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "The block has no port $name."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_stitch_is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set vt [lindex [split [[$near getMaster] getName] _] end]
  set buffer [scan_stitch_buffer $block $buffer_name $vt [$near getLocation]]
  set output [odb::dbNet_create $block ${buffer_name}ed]
  [$buffer getFirstInput] connect $net
  [$buffer getFirstOutput] connect $output
  return $output
}

proc scan_stitch_remove_if_unloaded {block inst} {
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
      set driver [scan_stitch_driver $input]
      if {$driver ne ""} {
        scan_stitch_remove_if_unloaded $block [$driver getInst]
      }
    }
  }
}

# scan_out stays low while scan_mode is 0, as in the RTL, so that the
# chains do not toggle the port in functional mode
proc scan_stitch_gate {block name source_net scan_mode near} {
  set vt [lindex [split [[$near getMaster] getName] _] end]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$vt] $name]
  $gate setLocation {*}[$near getLocation]
  $gate setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}d]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $output
  return $output
}

# The RTL ties scan_out low: drive it from the chain instead
proc scan_stitch_drive_output {block name buffer_name source_net near} {
  set port_net [[$block findBTerm $name] getNet]
  set driver [scan_stitch_driver $port_net]
  if {$driver ne "" && [scan_stitch_is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set input [$buffer getFirstInput]
    set old_net [$input getNet]
    $input disconnect
    $input connect $source_net
  } else {
    if {$driver ne ""} {
      set old_net $port_net
      set tie [$driver getInst]
      if {![regexp {^TIE} [[$tie getMaster] getName]]} {
        error "$name is driven by [$tie getName], not by a tie cell."
      }
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    set vt [lindex [split [[$near getMaster] getName] _] end]
    set buffer [scan_stitch_buffer $block $buffer_name $vt [$near getLocation]]
    [$buffer getFirstInput] connect $source_net
    [$buffer getFirstOutput] connect $port_net
    return
  }
  set tie_driver [scan_stitch_driver $old_net]
  if {$tie_driver ne ""} {
    scan_stitch_remove_if_unloaded $block [$tie_driver getInst]
  } elseif {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

proc scan_stitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchroniser's first stage travels with its second stage, so that no
# chain ends on it and it feeds nothing but the next stage.
proc scan_stitch_second_stage {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || $load eq $inst} {
        continue
      }
      if {[regexp {^SDFH} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[scan_stitch_is_buffer $load]} {
        lappend queue [[$load getFirstOutput] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "No single second stage follows synchroniser stage [$inst getName]."
  }
  return [lindex $found 0]
}

# Each chain snakes east along the lower half of its band and back west
# along the upper half, so that it starts and ends at the west edge.
proc scan_stitch_order {units} {
  set half [expr {([llength $units] + 1) / 2}]
  set lower [lsort -real -index 1 [lrange [lsort -real -index 2 $units] 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange [lsort -real -index 2 $units] $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lindex $unit 0]
  }
  return $order
}

proc scan_stitch_all {plan} {
  set block [ord::get_db_block]

  # Flops by domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "Scan stitching needs placed cells, and [$inst getName] is not placed."
      }
      foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
          error "[$inst getName]/$pin is already connected."
        }
      }
      dict lappend flops [scan_stitch_domain $inst] $inst
    }
  }

  # Units of one flop, or of both synchroniser stages
  set units {}
  set glued {}
  dict for {domain members} $flops {
    foreach inst $members {
      if {[string match *stage1_reg* [$inst getName]]} {
        set second [scan_stitch_second_stage $inst]
        dict set glued $second 1
        lassign [scan_stitch_centre $inst] x y
        dict lappend units $domain [list [list $inst $second] $x $y]
      }
    }
    foreach inst $members {
      if {![string match *stage1_reg* [$inst getName]] && ![dict exists $glued $inst]} {
        lassign [scan_stitch_centre $inst] x y
        dict lappend units $domain [list [list $inst] $x $y]
      }
    }
  }

  foreach {domain chains} $plan {
    if {![dict exists $units $domain]} {
      error "No flop was traced to the $domain domain."
    }
  }
  set scan_en [scan_stitch_input_net $block scan_en scan_en_buffer [lindex [dict get $flops core] 0]]
  set scan_mode [scan_stitch_input_net $block scan_mode scan_mode_buffer [lindex [dict get $flops core] 0]]

  set report {}
  foreach {domain chains} $plan {
    set pending [lsort -real -index 2 [dict get $units $domain]]
    set next 0
    set remaining [llength [dict get $flops $domain]]

    # Bands of equal flop count, from south to north
    for {set band 0} {$band < [llength $chains]} {incr band} {
      set target [expr {double($remaining) / ([llength $chains] - $band)}]
      set taken {}
      set count 0
      while {$next < [llength $pending] && $count < $target - 0.5} {
        set unit [lindex $pending $next]
        incr next
        lappend taken $unit
        incr count [llength [lindex $unit 0]]
      }
      incr remaining -$count
      set index [lindex $chains $band]
      set order [scan_stitch_order $taken]

      set previous [scan_stitch_input_net $block "scan_in\[$index\]" scan_in${index}_buffer [lindex $order 0]]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      set gated [scan_stitch_gate $block scan_out${index}_gate $previous $scan_mode [lindex $order end]]
      scan_stitch_drive_output $block "scan_out\[$index\]" scan_out${index}_buffer $gated [lindex $order end]
      lappend report [format "%-3d %-5s %5d  %s  %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }

  set file [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $file [join $report \n]
  close $file
  puts "Scan chains (index, domain, length, first, last):"
  puts [join $report \n]
}

scan_stitch_all $scan_stitch_plan
