# ----------------------------------------------------------------------
# link_tree.tcl   Link clock tree: trunks by line-store pair, leaves
# ----------------------------------------------------------------------

# The tree builder balances the ungated receive flip-flops against the
# gated groups with chains of delay buffers, which put the link tree at
# 257 to 281 ps at SS against the specification's 150 ps. Its link
# buffers are removed here and the tree is rebuilt as one trunk level
# beside the multiplexer and one level of leaf buffers and clock gates.
# Most link flip-flops and every write clock are two cells below the
# multiplexer. The large gated group and the loads behind a relay buffer
# are three.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Link buffers and gates are SLVT, about 15% faster than LVT at SS,
# because the outer receive slices lie 49 um of wire from the clock pin
set trunk_buffer  BUFx24_ASAP7_75t_SL
set leaf_buffer   BUFx16f_ASAP7_75t_SL
set write_buffer  BUFx16f_ASAP7_75t_SL
set gate_buffer   BUFx16f_ASAP7_75t_SL
set gate_master   ICGx3_ASAP7_75t_SL
set leaf_size     32
set leaf_gap      [expr {round(6.0 * $dbu)}]
set pair_gap      [expr {round(20.0 * $dbu)}]
set group_limit   8
set trunk_limit   16
set pin_offset    [expr {round(3.0 * $dbu)}]

# ----------------------------------------------------------------------
# Removal of the builder's link buffers
# ----------------------------------------------------------------------

set link_mux [$block findInst u_d2d_clock_mux.u_mux]
set link_net [[$link_mux findITerm Y] getNet]

set root_sinks {}
set removed {}
collect_sinks $link_net root_sinks removed
set gates {}
foreach iterm $root_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}
foreach gate $gates {
  set gate_sinks($gate) {}
  collect_sinks [[$gate findITerm GCLK] getNet] gate_sinks($gate) removed
}

set dead_nets {}
foreach inst $removed {
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL"} { lappend dead_nets $out }
  odb::dbInst_destroy $inst
}
foreach iterm $root_sinks {
  $iterm disconnect
  $iterm connect $link_net
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    set gated_net [odb::dbNet_create $block "[$gate getName]_gclk"]
    [$gate findITerm GCLK] connect $gated_net
  }
  $gated_net setSigType CLOCK
  foreach iterm $gate_sinks($gate) {
    $iterm disconnect
    $iterm connect $gated_net
  }
}
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "Link tree: [llength $removed] builder cells removed, [llength $root_sinks] sinks, [llength $gates] clock gates"

# ----------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------

# The link gates are upsized, since a gate drives its group at the same
# level as a leaf buffer
set gated_buffers 0
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set group [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $group] > $group_limit} {
    buffer_loads $group $gate_buffer link_gate_
    incr gated_buffers
  }
}

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# Sinks are split where they lie more than leaf_gap apart in x, and then
# in y, which gives one cluster for each receive slice under its
# line-store channel and a few for the control and transmit registers.
# A cluster larger than leaf_size is cut into equal bands in y, one leaf
# buffer each.
proc split_at_gaps {members axis gap} {
  set sorted [lsort -integer -index $axis $members]
  set clusters {}
  set current {}
  set last ""
  foreach member $sorted {
    set value [lindex $member $axis]
    if {$last ne "" && $value - $last > $gap} {
      lappend clusters $current
      set current {}
    }
    lappend current $member
    set last $value
  }
  if {[llength $current]} { lappend clusters $current }
  return $clusters
}

set members [pin_members [lmap iterm [input_loads $link_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set iterm
}]]

# Each line-store write clock, taken off the tree by pre_cts.tcl, gets a
# leaf buffer of its own beside the pin. A 25 fF macro pin on a shared
# leaf made the write clocks the latest sinks of the tree.
set write_leaves 0
set write_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set property [odb::dbStringProperty_find $inst wclk_net]
  if {$property eq "NULL" || [$property getValue] ne [$link_net getName]} continue
  set iterm [$inst findITerm wclk]
  $iterm connect $link_net
  lappend write_pins $iterm
  set leaf [buffer_loads [list $iterm] $write_buffer link_write_]
  $leaf setLocation {*}[beside_pin $iterm $pin_offset]
  incr write_leaves
}
set leaves 0
foreach column [split_at_gaps $members 0 $leaf_gap] {
  foreach cluster [split_at_gaps $column 1 $leaf_gap] {
    incr leaves [buffer_in_bands $cluster $leaf_size $leaf_buffer link_leaf_]
  }
}

# ----------------------------------------------------------------------
# Trunks next to the multiplexer
# ----------------------------------------------------------------------

# One trunk buffer for each line-store pair, fixed beside the
# multiplexer like the multiplexer itself (pre_cts.tcl). Each leaf and
# gate joins the trunk of the nearest pair channel, so that no trunk
# wire reaches across another pair's slice. The channel centres come
# from the write clock pins, which face each other across the channel.
lassign [$link_mux getLocation] mux_x mux_y
set pins [pin_members $write_pins]
set centres {}
foreach pair [split_at_gaps $pins 0 $pair_gap] {
  lappend centres [mean [lmap pin $pair {lindex $pin 0}]]
}
foreach centre $centres { set trunk_loads($centre) {} }
foreach iterm [input_loads $link_net] {
  lassign [[$iterm getInst] getLocation] x y
  set nearest [lindex $centres 0]
  foreach centre $centres {
    if {abs($x - $centre) < abs($x - $nearest)} { set nearest $centre }
  }
  lappend trunk_loads($nearest) $iterm
}

# A pair with more than trunk_limit loads is split at its widest gap in
# y. The loads above the gap get a trunk of their own and a relay buffer
# at their centre, so that they neither slow the slice's leaves nor hang
# their pins on the far end of a long trunk wire.
set groups {}
foreach centre $centres {
  set loads {}
  foreach iterm $trunk_loads($centre) {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 1 $loads]
  if {[llength $loads] <= $trunk_limit} {
    lappend groups [lmap load $loads {lindex $load 2}]
    continue
  }
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i 1] - [lindex $loads [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  lappend groups [lmap load [lrange $loads 0 [expr {$cut - 1}]] {lindex $load 2}]
  set relay [buffer_loads [lmap load [lrange $loads $cut end] {lindex $load 2}] $trunk_buffer link_relay_]
  lappend groups [list [$relay findITerm A]]
}

set offset [[$link_mux getMaster] getWidth]
foreach loads $groups {
  set trunk [buffer_loads $loads $trunk_buffer link_trunk_]
  fix_on_row $trunk [expr {$mux_x + $offset}] $mux_y
  set offset [expr {$offset + [[$trunk getMaster] getWidth]}]
}
puts "Link tree: [llength $groups] trunk buffers, $leaves leaf buffers, $write_leaves write-clock leaves, $gated_buffers gated-group buffers"

detailed_placement
check_placement
