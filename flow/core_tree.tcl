# ----------------------------------------------------------------------
# core_tree.tcl   Core root buffer, gated groups and gate sizes
# ----------------------------------------------------------------------

# The tree builder gives every gated group a subtree of two BUFx12f
# levels below its clock gate, and then delays the ungated registers by
# a chain of buffers to match. A gate's enable is timed at the gate's
# clock pin, two levels ahead of the flip-flops that it gates, which cost
# the enable paths 100 to 200 ps. Here each core gate with up to 16
# flip-flops close together drives them directly, and a larger or spread
# group gets one level of leaf buffers. The ungated registers' delay
# chain is then shortened, and the gates are sized to bring each group
# to the mean arrival.
# It needs the constraints of the built tree (post_cts.tcl).

set block [ord::get_db_block]

# A small group keeps its ICGx1, whose slower edge then lands with the
# larger groups'. Gates, root and leaf buffers are SLVT, like the tree
# builder's buffers: with LVT the tree spread from 299 to 356 ps at SS.
set gate_master  ICGx3_ASAP7_75t_SL
set small_group  8
set leaf_size    16
set leaf_span    [expr {30 * [$block getDbUnitsPerMicron]}]
set leaf_buffer  BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set leaves       0
set trunks       0

set core_mux  [$block findInst u_core_clock_mux.u_mux]
set core_root [[$core_mux findITerm Y] getNet]

# Mean SS arrival of the gated and of the ungated registers
proc core_split_means {root} {
  set ungated {}
  set gated {}
  set sinks {}
  set kept {}
  collect_sinks $root sinks kept
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set below {}
      set buffers {}
      collect_sinks [[$inst findITerm GCLK] getNet] below buffers
      foreach sink $below {
        if {[[$sink getMTerm] getName] eq "CLK"} {
          lappend gated [clock_arrival "[[$sink getInst] getName]/CLK" slow]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend ungated [clock_arrival "[$inst getName]/CLK" slow]
    }
  }
  return [list [mean $gated] [mean $ungated]]
}

# Members {x y iterm} cut in two across their longer side until each
# part holds at most size members within a half-perimeter of span, or
# fewer than eight
proc leaf_clusters {members size span} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $size && ($width + $height <= $span || [llength $members] < 8)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [leaf_clusters [lrange $sorted $half end] $size $span]]
}

# ----------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------

# The multiplexer drove the builder's first buffer 52 um away, which took
# it 77 ps at SS with a 123 ps slew. A buffer fixed beside it now takes
# that net, so the multiplexer drives one pin.
set root_master BUFx16f_ASAP7_75t_SL
set root_buffer [buffer_loads [input_loads $core_root] $root_master clock_root_core_]
lassign [$core_mux getLocation] mux_x mux_y
fix_on_row $root_buffer [expr {$mux_x + [[$core_mux getMaster] getWidth]}] $mux_y
set core_root [[$root_buffer findITerm Y] getNet]

# ----------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------

set root_sinks {}
set ahead {}
collect_sinks $core_root root_sinks ahead
set gates {}
foreach iterm $root_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}

set removed 0
set flattened 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  collect_sinks $gated_net sinks buffers
  set dead {}
  foreach buffer $buffers {
    set out [[$buffer findITerm Y] getNet]
    if {$out ne "NULL"} { lappend dead $out }
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach net $dead {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  if {[llength $sinks] > $small_group} {
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
  }

  # A large or spread group gets one level of leaf buffers over compact
  # clusters. Gates driving 14 to 40 flip-flops spread over up to 60 um
  # reached 116 ps of clock slew at TT in run r09, against 60.
  set clusters [leaf_clusters [pin_members $sinks] $leaf_size $leaf_span]
  if {[llength $sinks] > $small_group && [llength $clusters] > 1} {
    foreach cluster $clusters {
      buffer_loads [lmap member $cluster {lindex $member 2}] $leaf_buffer core_leaf_
      incr leaves
    }
    # More than four leaves get trunk buffers over clusters of leaves, so
    # that the gate drives a few pins
    if {[llength $clusters] > 4} {
      foreach part [leaf_clusters [pin_members [input_loads $gated_net]] 6 [expr {2 * $leaf_span}]] {
        buffer_loads [lmap member $part {lindex $member 2}] $trunk_buffer core_trunk_
        incr trunks
      }

      # Trunks spread wider than two leaf spans take a BUFx24 beside the
      # gate for those west of it and one for those east. The slot table's
      # choice gate drove five trunks over 98 by 28 um itself (66.5 ps of
      # clock slew at TT on run r11's placement), and no clock gate is
      # stronger than ICGx5. One BUFx24 over trunks 112 um apart, routed
      # round the middle band, read 76.2 ps at TT in run r17, and its
      # group held the core tree's latest register.
      set members [pin_members [input_loads $gated_net]]
      set xs [lmap member $members {lindex $member 0}]
      set ys [lmap member $members {lindex $member 1}]
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
          - [tcl::mathfunc::min {*}$ys] > 2 * $leaf_span} {
        set gate_x [lindex [$gate getLocation] 0]
        set west {}
        set east {}
        foreach member $members {
          if {[lindex $member 0] < $gate_x} {
            lappend west [lindex $member 2]
          } else {
            lappend east [lindex $member 2]
          }
        }
        foreach side [list $west $east] {
          if {![llength $side]} continue
          set group_root [buffer_loads $side $trunk_buffer core_trunk_]
          $group_root setLocation {*}[$gate getLocation]
          incr trunks
        }
      }
    }
  }
  incr flattened
}
puts "Core gates: $flattened of [llength $gates] gates rebuilt, $removed subtree buffers removed, $leaves leaf and $trunks trunk buffers under large groups"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Delay chain ahead of the ungated registers
# ----------------------------------------------------------------------

# Buffers in series (each driving exactly one buffer) on the way to the
# ungated registers and ahead of no gate are taken out one at a time,
# until the ungated mean is closest to the gated mean
set gate_ancestors {}
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne $core_root} {
    set output [net_driver $net]
    if {$output eq "NULL"} {
      puts "Core tree: clock net [$net getName] of [$gate getName] has no driving cell"
      break
    }
    set driver [$output getInst]
    dict set gate_ancestors [$driver getName] 1
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      puts "Core tree: [$gate getName] is clocked through [$driver getName] ([[$driver getMaster] getName])"
      break
    }
    set net [$input getNet]
  }
}
set chain {}
foreach buffer $ahead {
  if {[dict exists $gate_ancestors [$buffer getName]]} continue
  # The tree builder's dummy loads drive nothing
  set out [[$buffer findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set loads [input_loads $out]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend chain $buffer
  }
}

lassign [core_split_means $core_root] gated_mean ungated_mean
puts [format "Core tree before the chain is cut: gated mean %.1f ps, ungated mean %.1f ps at SS, %d chain buffers" \
  $gated_mean $ungated_mean [llength $chain]]
set step 17.0
set cut [expr {min([llength $chain], int(round(($ungated_mean - $gated_mean) / $step)))}]
for {set i 0} {$i < $cut} {incr i} {
  set buffer [lindex $chain $i]
  set in  [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$out getITerms] {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbNet_destroy $out
}
estimate_parasitics -placement
lassign [core_split_means $core_root] gated_mean ungated_mean
puts [format "Core tree: %d chain buffers cut, gated mean %.1f ps, ungated mean %.1f ps at SS" \
  $cut $gated_mean $ungated_mean]

# ----------------------------------------------------------------------
# Clock drivers against slew
# ----------------------------------------------------------------------

# Upsizing alone left a leaf net of the tree builder (14 loads over 45
# by 38 um) at 88.8 ps of clock slew at TT in run r12, so the widest
# nets are now split as well. The limit is 50 ps at SS itself, because
# on the widest nets wire resistance sets most of the slew and SS reads
# barely more than TT (a BUFx24 net at 56.6 ps at TT stayed under 62 ps
# at SS). The 10 ps below the specification's 60 ps at TT are kept for
# the routed wires.
clock_drivers_against_slew 50.0

# ----------------------------------------------------------------------
# Gate sizes against the mean arrival
# ----------------------------------------------------------------------

# The builder balanced the gates' clock pins for the subtrees removed
# above, so groups now land up to 40 ps either side of the mean. A group
# whose mean arrival lies more than size_band from the mean of all
# flip-flops gets the next weaker or stronger gate, in two rounds. An
# ICGx1 is kept to groups of small_group or fewer, where its slow edge
# stays within the band.
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set size_band 12.0
for {set round 0} {$round < 3} {incr round} {
  set all {}
  foreach gate $gates {
    set below {}
    set buffers {}
    collect_sinks [[$gate findITerm GCLK] getNet] below buffers
    set group_arrivals($gate) [lmap sink $below {clock_arrival "[[$sink getInst] getName]/[[$sink getMTerm] getName]" slow}]
    lappend all {*}$group_arrivals($gate)
  }
  set mean_arrival [mean $all]
  set resized 0
  foreach gate $gates {
    if {![llength $group_arrivals($gate)]} continue
    set master [[$gate getMaster] getName]
    set index [lsearch $gate_sizes $master]
    if {$index < 0} { set index [expr {[string match ICGx1* $master] ? 0 : 2}] }
    set weakest [expr {[llength $group_arrivals($gate)] > $small_group ? 1 : 0}]
    if {[info exists ::clock_gate_floor([$gate getName])]} {
      set weakest [expr {max($weakest, [lsearch $gate_sizes $::clock_gate_floor([$gate getName])])}]
    }
    set offset [expr {[mean $group_arrivals($gate)] - $mean_arrival}]
    if {$offset < -$size_band && $index > $weakest} {
      $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$index - 1}]]]
      incr resized
    } elseif {$offset > $size_band && $index < [llength $gate_sizes] - 1} {
      $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$index + 1}]]]
      incr resized
    }
  }
  puts [format "Core gate sizes, round %d: mean %.1f ps, %.1f to %.1f ps at SS, %d gates resized" $round $mean_arrival \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $resized]
  if {!$resized} break
  estimate_parasitics -placement
  if {$::env(CLOCK_TREE_RULE) eq "slew"} { clock_drivers_against_slew 50.0 }
}

# ----------------------------------------------------------------------
# Delay ahead of early gates
# ----------------------------------------------------------------------

# A gate near the root that drives its group directly can still clock it
# well ahead of the tree at its weakest size. In run r17 the gate of
# order queue 25's entry 8 clocked 14 flip-flops at 238.9 ps at SS, the
# latest register was at 322.3 ps, and the core tree's skew was 83.5 ps
# against the specification's 80 ps (the tree step's estimate read
# 83.3 ps). A gate whose earliest register lies more than skew_goal
# ahead of the tree's latest gets a buffer in front of its clock pin,
# for at most three rounds.
set skew_goal    66.0
set delay_buffer BUFx2_ASAP7_75t_SL
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_tree $core_mux] core_nets core_sinks
  set latest [tcl::mathfunc::max {*}[lmap sink $core_sinks {clock_arrival $sink slow}]]
  set delayed 0
  foreach gate $gates {
    set below {}
    set buffers {}
    collect_sinks [[$gate findITerm GCLK] getNet] below buffers
    if {![llength $below]} continue
    set earliest [tcl::mathfunc::min {*}[lmap sink $below {
      clock_arrival "[[$sink getInst] getName]/[[$sink getMTerm] getName]" slow
    }]]
    if {$latest - $earliest <= $skew_goal} continue
    buffer_loads [list [$gate findITerm CLK]] $delay_buffer core_gate_delay_
    incr delayed
  }
  puts [format "Core gate delays, round %d: latest register %.1f ps at SS, %d gates delayed" $round $latest $delayed]
  if {!$delayed} break
  estimate_parasitics -placement
}
