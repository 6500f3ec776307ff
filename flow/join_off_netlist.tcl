# ----------------------------------------------------------------------
# join_off_netlist.tcl   JOIN_OFF netlist change on the released block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_release.odb eco_0_release.sdc

source [file join $::env(DESIGN_DIR) join_off_queries.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets with more loads than this keep their wires, and the ECO never
# moves a load off them
set many_loads 16

# Scan-enable branches up to this size can take the new flip-flop
set small_branch 24

# Placement of the release, against which the fill step counts moves
set record [open $::env(RESULTS_DIR)/eco_0_placement.txt w]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} continue
  puts $record [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $record

# ----------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------

# Registers by their RTL name, without the Yosys cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set cut [string first {$_} $name]
  if {$cut > 0} { set name [string range $name 0 [expr {$cut - 1}]] }
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "join_off: no register $name" }
  return [dict get $::registers $name]
}

proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "join_off: $name has no QN net" }
  return $net
}

# ----------------------------------------------------------------------
# Bookkeeping of the change
# ----------------------------------------------------------------------

set added    {}
set new_nets [dict create]
set cell_vt  R

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "join_off: net $name exists already" }
  dict set ::new_nets $name 1
  return $net
}

# A cell of the neighbours' threshold, its pins given as {pin net}. Only
# masters that the release already uses are taken: it has no RVT BUFx2,
# so the buffers are LVT like its own, and no XOR2x1.
proc new_cell {name function pins {vt ""}} {
  if {$vt eq ""} { set vt [expr {$function eq "BUFx2" ? "L" : $::cell_vt}] }
  set master [[ord::get_db] findMaster ${function}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "join_off: no cell ${function}_ASAP7_75t_$vt" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "join_off: instance $name exists already" }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc output_net {inst pin} {
  set net [new_net "[$inst getName]_[string tolower $pin]"]
  [$inst findITerm $pin] connect $net
  return $net
}

# Move an input pin to another net. The net that it leaves is rerouted,
# which only a net of few loads may be.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {[load_count $old] > $::many_loads} {
    error "join_off: [$old getName] has [load_count $old] loads, and its wires must stay"
  }
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------
# Fill and routing window
# ----------------------------------------------------------------------

# Filler cells go before the change, so that the legaliser sees the
# free sites. The fill comes back after routing.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "Filler cells removed: $fillers"

# Every net that is connected or disconnected inside the incremental
# window loses its wires and gets a new global route. The window holds
# the whole change except the flip-flop's clock and scan-enable pins,
# whose nets have many loads. The route step removes those two nets'
# wires and routes them whole from their guides.
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
}
global_route -start_incremental

# ----------------------------------------------------------------------
# Source nets
# ----------------------------------------------------------------------

# Every register drives its complement on QN and takes its true next
# value on D, as u_csr.csr_ack_rdata[0] and u_csr.scratch_reg[0] do
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [inverted_output "u_ring_node.csr_req_addr\\\[$bit\\\]"]
}
set write_n        [inverted_output u_ring_node.csr_req_write]
set wdata0_n       [inverted_output "u_ring_node.csr_req_wdata\\\[0\\\]"]
set req_sync_n     [inverted_output u_csr.u_req_sync.q]
set ack_toggle_n   [inverted_output u_csr.csr_ack_toggle]

# The core reset synchroniser holds rst_core_n, so its QN is the core
# reset itself. ring_in_reset is the true output of its synchroniser.
set core_reset     [inverted_output u_core_reset_sync.u_sync.q]
set ring_reset_n   [inverted_output u_ring_reset_to_core.q]

set rdata0_flop    [register "u_csr.csr_ack_rdata\\\[0\\\]"]
set error_flop     [register u_csr.csr_ack_error]
foreach net [list $core_reset $ring_reset_n] {
  if {[load_count $net] > $many_loads} { error "join_off: reset net [$net getName] has [load_count $net] loads" }
}

# The core reset leaves its synchroniser on a short net to the first
# buffer of the reset tree, and stage P's decision paths start there. A
# branch from it to the register block (30 um away) added 8 fF and
# 40 ps to those paths, so a buffer beside the synchroniser drives the
# branch instead.
set cell [new_cell u_csr.eco_core_reset BUFx2 [list A $core_reset]]
set core_reset [output_net $cell Y]

# ----------------------------------------------------------------------
# Flip-flop
# ----------------------------------------------------------------------

# LVT as every flip-flop of the block, the logic RVT as its neighbours.
# The name is the one that the resynthesis of the patched RTL gives the
# register (make eco-synth), so that the equivalence check pairs the two.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop [odb::dbInst_create $block $flop_master {u_csr.join_off$_SDFFE_PN0P_}]
lappend added $flop
set join_off_n [new_net u_csr.join_off_n]
[$flop findITerm QN] connect $join_off_n

# ----------------------------------------------------------------------
# Address decode and handshake
# ----------------------------------------------------------------------

# a4: address 0x04
set cell [new_cell u_csr.eco_addr_low AND4x1 [list A $address_n(0) B $address_n(1) C $address_n(3) D $address_n(4)]]
set address_low [output_net $cell Y]
set cell [new_cell u_csr.eco_addr2 INVx1 [list A $address_n(2)]]
set address2 [output_net $cell Y]
set cell [new_cell u_csr.eco_control_hit AND5x1 [list A $address_low B $address_n(5) C $address_n(6) D $address_n(7) E $address2]]
set control_hit [output_net $cell Y]

# handshake_reset, as its complement
set cell [new_cell u_csr.eco_ring_reset INVx1 [list A $ring_reset_n]]
set ring_reset [output_net $cell Y]
set cell [new_cell u_csr.eco_handshake_idle NOR2x1 [list A $core_reset B $ring_reset]]
set handshake_idle [output_net $cell Y]

# access & write & a4
set cell [new_cell u_csr.eco_toggle XOR2x2 [list A $req_sync_n B $ack_toggle_n]]
set toggle [output_net $cell Y]
set cell [new_cell u_csr.eco_write INVx1 [list A $write_n]]
set write [output_net $cell Y]
set cell [new_cell u_csr.eco_control_write AND4x1 [list A $toggle B $handshake_idle C $control_hit D $write]]
set control_write [output_net $cell Y]
set cell [new_cell u_csr.eco_control_keep INVx1 [list A $control_write]]
set control_keep [output_net $cell Y]

# ----------------------------------------------------------------------
# Next state of JOIN_OFF
# ----------------------------------------------------------------------

# D = ~rst & (control_write ? wdata0 : join_off), from the complements
set cell [new_cell u_csr.eco_join_off_hold AO22x1 [list A1 $control_write A2 $wdata0_n B1 $control_keep B2 $join_off_n]]
set next_n [output_net $cell Y]
set cell [new_cell u_csr.eco_join_off_next NOR2x1 [list A $core_reset B $next_n]]
set next [output_net $cell Y]
[$flop findITerm D] connect $next

# ----------------------------------------------------------------------
# Read data bit 0 and error flag
# ----------------------------------------------------------------------

# rdata[0] next |= a4 & ~hr & ~write & join_off
set cell [new_cell u_csr.eco_read_select NAND3x1 [list A $control_hit B $handshake_idle C $write_n]]
set read_select_n [output_net $cell Y]
set cell [new_cell u_csr.eco_read_bit NOR2x1 [list A $join_off_n B $read_select_n]]
set read_bit [output_net $cell Y]
set old_rdata [[$rdata0_flop findITerm D] getNet]
set cell [new_cell u_csr.eco_rdata0 OR2x2 [list A $old_rdata B $read_bit]]
move_pin [$rdata0_flop findITerm D] [output_net $cell Y]

# error next &= ~a4 | hr
set cell [new_cell u_csr.eco_control_mapped NAND2x1 [list A $control_hit B $handshake_idle]]
set control_mapped_n [output_net $cell Y]
set old_error [[$error_flop findITerm D] getNet]
set cell [new_cell u_csr.eco_error AND2x2 [list A $old_error B $control_mapped_n]]
move_pin [$error_flop findITerm D] [output_net $cell Y]

# ----------------------------------------------------------------------
# Decision gating in stage P
# ----------------------------------------------------------------------

# eco_gate NET and: AND2(NET, ~join_off) between the driver and its loads
# eco_gate NET or:  OR2(NET, join_off)
# eco_gate_loads NET and|or {INST/PIN ...}: the same gate, but only the
# listed load pins move to its output and the other loads keep NET.
# A gate takes the threshold of the cut net's driver, because the cut
# nets lie on stage P's paths, where an RVT OR2 cost 36 ps.
set gates {}
set gate_index 0

proc gate_net {name kind} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "join_off: gate file names net $name, which the block does not hold" }
  if {$kind ni {and or}} { error "join_off: gate kind $kind on $name is neither and nor or" }
  if {[net_driver $net] eq "NULL" || [llength [$net getBTerms]]} { error "join_off: $name is not driven by a cell inside the block" }
  return $net
}

proc eco_gate {name kind} {
  set net [gate_net $name $kind]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  lappend ::gates [list $net $kind $loads]
}

# A pin is named as in the netlist, INST/PIN, split at its last slash
proc eco_gate_loads {net_name kind pins} {
  set net [gate_net $net_name $kind]
  if {![llength $pins]} { error "join_off: eco_gate_loads on $net_name lists no pin" }
  set loads {}
  foreach pin $pins {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$slash < 1 || $inst eq "NULL"} { error "join_off: gate file names pin $pin, whose instance the block does not hold" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] ne $net} {
      error "join_off: $pin is not a load of $net_name"
    }
    if {$iterm in $loads} { error "join_off: gate file lists $pin twice" }
    lappend loads $iterm
  }
  lappend ::gates [list $net $kind $loads]
}

puts "Gate list: $::env(JOIN_OFF_GATES)"
source $::env(JOIN_OFF_GATES)
if {![llength $gates]} { error "join_off: $::env(JOIN_OFF_GATES) names no net" }
foreach entry $gates {
  if {[llength [lsearch -all -exact -index 0 $gates [lindex $entry 0]]] > 1} {
    error "join_off: gate file names [[lindex $entry 0] getName] twice"
  }
}

# Each polarity gets one buffer of its own at the gates
set gate_sources [dict create]
foreach kind {and or} {
  set count [llength [lsearch -all -index 1 $gates $kind]]
  if {!$count} continue
  set function [expr {$kind eq "and" ? "BUFx2" : "INVx2"}]
  set cell [new_cell u_csr.eco_join_off_$kind $function [list A $join_off_n]]
  dict set gate_sources $kind [output_net $cell Y]
}

foreach entry $gates {
  lassign $entry net kind loads
  set total [load_count $net]
  set function [expr {$kind eq "and" ? "AND2x2" : "OR2x2"}]
  set vt [lindex [split [[[[net_driver $net] getInst] getMaster] getName] _] end]
  set cell [new_cell u_probe.eco_gate_$gate_index $function [list A $net B [dict get $gate_sources $kind]] $vt]
  set gated [output_net $cell Y]
  foreach iterm $loads { move_pin $iterm $gated }
  puts "Gate $gate_index: [string toupper $kind] on [$net getName], [llength $loads] of $total loads moved\
    ([join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }])"
  incr gate_index
}

# ----------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------

set chains [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set stops [scan_chain $index]
  set root [lindex [clock_root [[[[lindex $stops 0] getInst] findITerm CLK] getNet]] 0]
  dict set chains $index [list $root [expr {[llength $stops] - 1}] $stops]
}
set core_lengths [lmap {index chain} $chains {if {[lindex $chain 0] ne "core"} continue; lindex $chain 1}]
set longest [tcl::mathfunc::max {*}$core_lengths]
set short {}
dict for {index chain} $chains {
  if {[lindex $chain 0] eq "core" && [lindex $chain 1] == $longest - 1} { lappend short $index }
}
if {[llength $short] != 1 || [llength [lsearch -all $core_lengths [expr {$longest - 1}]]] != 1} {
  error "join_off: core chains hold $core_lengths flip-flops, not one chain one short of the rest"
}
set chain_index [lindex $short 0]
set stops [lindex [dict get $chains $chain_index] 2]

# The end nearer the west edge, which must not be a synchroniser stage.
# At the head the new flip-flop comes before the first one; at the tail
# it goes between the last one and the scan_out gate.
set first [[lindex $stops 0] getInst]
set last  [[lindex $stops end-1] getInst]
if {[lindex [centre $first] 0] <= [lindex [centre $last] 0]} {
  set end head
  set neighbour $first
  set moved_stop [lindex $stops 0]
} else {
  set end tail
  set neighbour $last
  set moved_stop [lindex $stops end]
}
if {[string match *sync* [$neighbour getName]]} {
  error "join_off: the west end of chain $chain_index is the synchroniser stage [$neighbour getName]"
}
# The flip-flop's own link goes through one delay cell, named for the
# hold-cell report. Without it the link to the head of chain 14 held
# 6.0 ps at FF in the functional mode, under the 15 ps repair margin,
# since the two flip-flops hang on different leaves.
set chain_net [$moved_stop getNet]
set hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set hold_cell [odb::dbInst_create $block $hold_master hold_scan_join_off]
[$hold_cell findITerm A] connect $join_off_n
lappend added $hold_cell
move_pin $moved_stop [output_net $hold_cell Y]
[$flop findITerm SI] connect $chain_net
puts "Scan: chain $chain_index ([expr {$longest - 1}] flip-flops) takes the flip-flop at its $end, beside [$neighbour getName]"

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Each new cell goes to the mean of its nets, each net counted at the
# mean of its other pins. A gate counts only its own net's driver and
# loads, so that it sits at the net that it cuts and not halfway to the
# register block, and the reset buffer only its input, so that it sits
# at the synchroniser. The loop runs until the positions settle.
set anchor_pins [dict create u_csr.eco_core_reset {A}]
for {set index 0} {$index < [llength $gates]} {incr index} {
  dict set anchor_pins u_probe.eco_gate_$index {A Y}
}
set old_cells [dict create]
foreach inst [$block getInsts] { dict set old_cells [$inst getName] 1 }
foreach inst $added { dict unset old_cells [$inst getName] }

proc position {inst} {
  set name [$inst getName]
  if {[dict exists $::old_cells $name]} { return [centre $inst] }
  return $::target($name)
}

foreach inst $added {
  set target([$inst getName]) {}
  set anchors([$inst getName]) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[load_count $net] > $many_loads} continue
    if {[dict exists $anchor_pins [$inst getName]] && [[$iterm getMTerm] getName] ni [dict get $anchor_pins [$inst getName]]} continue
    lappend anchors([$inst getName]) [list $iterm $net]
  }
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach anchor $anchors([$inst getName]) {
      lassign $anchor own net
      set px {}
      set py {}
      foreach other [$net getITerms] {
        if {$other eq $own} continue
        set point [position [$other getInst]]
        if {$point eq ""} continue
        lappend px [lindex $point 0]
        lappend py [lindex $point 1]
      }
      if {![llength $px]} continue
      lappend xs [expr {[tcl::mathop::+ {*}$px] / double([llength $px])}]
      lappend ys [expr {[tcl::mathop::+ {*}$py] / double([llength $py])}]
    }
    if {[llength $xs]} {
      set target([$inst getName]) [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                       [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $added {
  if {$target([$inst getName]) eq ""} { error "join_off: no target for [$inst getName]" }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------


# Every other cell is locked, and the legaliser puts the new cells in the
# free sites nearest their targets
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $added {
  lassign $target([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }

set report [open $::env(REPORTS_DIR)/eco_placement.rpt w]
puts $report [format "%-36s %-22s %9s %9s %8s" Instance Master "X (um)" "Y (um)" "Moved"]
set worst 0.0
foreach inst $added {
  lassign [centre $inst] x y
  set moved [expr {[distance [list $x $y] $target([$inst getName])] / double($dbu)}]
  set worst [expr {max($worst, $moved)}]
  puts $report [format "%-36s %-22s %9.3f %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved]
}
puts $report [format "Largest distance from target: %.3f um" $worst]
close $report
puts [format "New cells: %d, largest distance from target %.3f um" [llength $added] $worst]

# ----------------------------------------------------------------------
# Global route of the change
# ----------------------------------------------------------------------

global_route -end_incremental

set destroyed {}
dict for {name value} $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} continue
  lappend destroyed $name
  if {$net ne "NULL" && [load_count $net] > $many_loads} {
    error "join_off: the global route removed the wires of $name, a net of [load_count $net] loads"
  }
}
puts "Wires removed by the incremental global route: [llength $destroyed] nets"

foreach name [concat [dict keys $new_nets] $destroyed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1 && ![llength [$net getGuides]]} {
    error "join_off: the incremental global route left $name without guides"
  }
}

# ----------------------------------------------------------------------
# Clock and scan enable
# ----------------------------------------------------------------------

# Leaves of the ungated core tree: every sink a flip-flop of the core
# domain, reached from the core multiplexer through buffers alone
set flop_centre [centre $flop]
set best ""
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $flop} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend leaves [$net getName] $inst
}
dict for {name sinks} $leaves {
  set net [$block findNet $name]
  if {[clock_root $net] ne {core 0}} continue
  # Dummy loads of the tree builder drive nothing
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    incr others
  }
  if {$others} continue
  set near [tcl::mathfunc::min {*}[lmap sink $sinks {distance [centre $sink] $flop_centre}]]
  if {$best eq "" || $near < [lindex $best 0]} { set best [list $near $net] }
}
if {$best eq ""} { error "join_off: no leaf of the ungated core tree" }
set clock_leaf [lindex $best 1]
[$flop findITerm CLK] connect $clock_leaf
puts [format "Clock: %s, %d loads, nearest sink %.1f um away" [$clock_leaf getName] [load_count $clock_leaf] \
  [expr {[lindex $best 0] / double($dbu)}]]

# Small branches of the scan-enable buffer tree
set queue [list [[$block findBTerm scan_en] getNet]]
set best ""
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set enables {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enables $inst
    }
  }
  if {![llength $enables] || [load_count $net] > $small_branch} continue
  set near [tcl::mathfunc::min {*}[lmap sink $enables {distance [centre $sink] $flop_centre}]]
  if {$best eq "" || $near < [lindex $best 0]} { set best [list $near $net] }
}
if {$best eq ""} { error "join_off: no scan-enable branch of at most $small_branch loads" }
set enable_branch [lindex $best 1]
[$flop findITerm SE] connect $enable_branch
puts [format "Scan enable: %s, %d loads, nearest pin %.1f um away" [$enable_branch getName] [load_count $enable_branch] \
  [expr {[lindex $best 0] / double($dbu)}]]

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

global_connect

set record [open $::env(RESULTS_DIR)/eco_1_nets.txt w]
foreach name [lsort [dict keys $new_nets]] { puts $record "new $name" }
foreach name [lsort $destroyed] { puts $record "wires_removed $name" }
foreach name [list [$clock_leaf getName] [$enable_branch getName]] { puts $record "pin_added $name" }
close $record

set kinds [dict create]
foreach inst $added { dict incr kinds [[$inst getMaster] getName] }
puts "Cells added: [llength $added]"
dict for {kind count} $kinds { puts [format "  %-26s %3d" $kind $count] }
puts "Nets: [dict size $new_nets] new, [llength $destroyed] with wires removed, 2 with a pin added"

orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb
