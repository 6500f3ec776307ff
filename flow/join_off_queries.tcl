# ----------------------------------------------------------------------
# join_off_queries.tcl   Netlist queries of the JOIN_OFF ECO steps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_queries.tcl]

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Clock domain of a clock net, and whether a gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [net_driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    if {[regexp {^u_(core|d2d|ring)_clock_mux[./]} [$inst getName] -> root]} { return [list $root $gated] }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Stops after a net: scan inputs and scan_out gates, through buffers
proc scan_stops {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out*_gate [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Each chain from its port: the scan inputs in order, then the gate pin
proc scan_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set stops {}
  while {1} {
    set found [scan_stops $net]
    if {[llength $found] != 1} { error "join_off: chain $index reaches [llength $found] scan inputs after [llength $stops] flip-flops" }
    set stop [lindex $found 0]
    lappend stops $stop
    if {[[$stop getMTerm] getName] ne "SI"} { return $stops }
    set net [[[$stop getInst] findITerm QN] getNet]
  }
}

# Markers of a router report, and the nets of the change named in them
# (changed: dict of net name to its kind)
proc route_markers {path changed} {
  set markers 0
  set found {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      set name [string range $source 4 end]
      if {[string match net:* $source] && [dict exists $changed $name]} {
        lappend found "$name ([dict get $changed $name])"
      }
    }
  }
  close $report
  return [list $markers [lsort -unique $found]]
}

# A net's wires as text, one entry per shape, to find the nets that a
# route changed
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set text {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend text [[$piece cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $text
}
