# ----------------------------------------------------------------------
# core_tree.tcl   Core clock gates driving their groups directly
# ----------------------------------------------------------------------

# The tree builder gives every gated group a subtree of two BUFx12f
# levels below its clock gate, and then delays the ungated registers by
# a chain of buffers to match. A gate's enable is timed at the gate's
# clock pin, two levels ahead of the flip-flops that it gates, which cost
# the enable paths 100 to 200 ps. Here each core gate with up to 40
# flip-flops drives them directly, and the ungated registers' delay chain
# is shortened to match the gated groups again.
# It needs the constraints of the built tree (post_cts.tcl).

set block [ord::get_db_block]

# Groups above group_limit keep the builder's subtree. A small group
# keeps its ICGx1, whose slower edge then lands with the larger groups'.
set gate_master  ICGx3_ASAP7_75t_L
set small_group  8
set group_limit  40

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
  if {[llength $sinks] > $group_limit} continue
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
  incr flattened
}
puts "Core gates: $flattened of [llength $gates] gates drive their groups directly, $removed subtree buffers removed"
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
