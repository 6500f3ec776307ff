# ----------------------------------------------------------------------
# floorplan.tcl   Macro, keep-out and pin placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

set die [$block getDieArea]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set middle [expr {double([$die xMax]) / $dbu / 2}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Line-store slice k and hash bank b, by instance name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {u_line_store\.u_slice\\?\[(\d+)} $name -> k]} {
    set line_store($k) $name
  } elseif {[regexp {u_hash_bank(\d)} $name -> b]} {
    set hash_bank($b) $name
  } else {
    error "floorplan: macro $name belongs to no known group"
  }
}
if {[array size line_store] != 8 || [array size hash_bank] != 2} {
  error "floorplan: expected eight line-store and two hash-bank macros"
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Band and channel widths in um
set south_band    14.0
set north_band     8.0
set store_channel 12.0
set store_gap      4.0
set hash_channel  14.0
set keep_out       2.0

# Line store: macros k and k+4 take the same receive slice, so they face
# each other across one channel. Both are flipped so that their clock,
# enable and address pins are at the channel's south end, next to the
# receive flip-flops, and their read data at its north end. The pairs
# stand close together, centred on clk_d2d, which keeps the receive
# slices and the write clocks near the link clock root.
set pair_width [expr {2 * $macro_width + $store_channel}]
set pair_gap   $store_gap
set store_x    [expr {$middle - (4 * $pair_width + 3 * $pair_gap) / 2}]
set store_y    [expr {$core_y0 + $south_band}]
set store_top  [expr {$store_y + $macro_height}]
for {set j 0} {$j < 4} {incr j} {
  set pair_x [expr {$store_x + $j * ($pair_width + $pair_gap)}]
  set channel_middle($j) [expr {$pair_x + $pair_width / 2}]
  place_macro -macro_name $line_store($j) -location [list $pair_x $store_y] -orientation R180
  place_macro -macro_name $line_store([expr {$j + 4}]) \
    -location [list [expr {$pair_x + $macro_width + $store_channel}] $store_y] -orientation MX
}

# Hash banks: a facing pair at the middle of the north band, with the
# request pipeline in their channel. Their address pins are at the
# north end, under the request pins, and their read data at the south
# end, where the probe compares it.
set hash_y [expr {$core_y1 - $north_band - $macro_height}]
set hash_x [expr {$middle - $hash_channel / 2 - $macro_width}]
place_macro -macro_name $hash_bank(0) -location [list $hash_x $hash_y] -orientation MY
place_macro -macro_name $hash_bank(1) \
  -location [list [expr {$hash_x + $macro_width + $hash_channel}] $hash_y] -orientation R0

# Keep-outs: no cell within keep_out of a macro, so that the router can
# reach the pins on the channel side
set margin [expr {round($keep_out * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Bits low to high, each a pin name
proc bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Pins spread evenly over one stretch of an edge, in list order, on the
# layer's tracks. North and south pins run north to south on M5, west
# pins east to west on M4.
proc place_pin_row {pins edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [expr {$edge eq "west" ? "M4" : "M5"}]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set top [expr {double([[$block getDieArea] yMax]) / $dbu}]

  set step [expr {($to - $from) / [llength $pins]}]
  set i 0
  foreach pin $pins {
    set along [expr {($from + ($i + 0.5) * $step) * $dbu}]
    set along [expr {($origin + round(($along - $origin) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list $along $top] -pin_size {0.024 0.084} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $along 0] -pin_size {0.024 0.084} -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 $along] -pin_size {0.084 0.024} -force_to_die_boundary }
    }
    incr i
  }
}

# North edge: clk_core at the middle, with the request port west of it
# and the response control east of it, both above the hash banks. Each
# line-store pair's two read slices lie above the pair.
set request_zone 10.0
place_pin_row {clk_core} north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [concat req_valid [bits req_addr 0 39] [bits req_id 0 4] [bits req_tag 0 5] req_ready] \
  north [expr {$middle - $request_zone}] [expr {$middle - 0.5}]
place_pin_row [concat rsp_valid [bits rsp_id 0 4] [bits rsp_tag 0 5] rsp_error] \
  north [expr {$middle + 0.5}] [expr {$middle + $request_zone}]

set slice_width [expr {($core_width - 2 * $request_zone) / 4}]
for {set j 0} {$j < 4} {incr j} {
  set from [expr {$core_x0 + $j * $slice_width + ($j >= 2 ? 2 * $request_zone : 0)}]
  set to   [expr {$from + $slice_width}]
  set slices [concat [bits rsp_data [expr {64 * $j}] [expr {64 * $j + 63}]] \
                     [bits rsp_data [expr {64 * ($j + 4)}] [expr {64 * ($j + 4) + 63}]]]
  place_pin_row $slices north $from $to
}

# South edge: clk_d2d at the middle among the receive controls, each
# receive data slice under the channel of its line-store pair, and the
# transmit port just east of clk_d2d, under the first eastern macro
place_pin_row {clk_d2d} south [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [concat d2d_rx_valid d2d_rx_beat [bits d2d_rx_slot 0 6]] \
  south [expr {$middle - 3.0}] [expr {$middle - 0.5}]

for {set j 0} {$j < 4} {incr j} {
  place_pin_row [bits d2d_rx_data [expr {64 * $j}] [expr {64 * $j + 63}]] south \
    [expr {$channel_middle($j) - $store_channel / 2}] [expr {$channel_middle($j) + $store_channel / 2}]
}

set transmit_x [expr {$middle + $pair_gap / 2}]
place_pin_row [concat d2d_tx_credit d2d_tx_valid [bits d2d_tx_slot 0 6] [bits d2d_tx_addr 0 39]] \
  south [expr {$transmit_x + 0.5}] [expr {$transmit_x + $macro_width - 0.5}]

# West edge, north of the line store: test and reset pins, clk_ring at
# the middle of the stretch, and the ring ports above it
set west_middle [expr {($store_top + $core_y1) / 2}]
place_pin_row [concat rst_d2d_n scan_clk scan_mode scan_en [bits scan_in 0 15] [bits scan_out 0 15] rst_core_n] \
  west [expr {$store_top + $keep_out}] [expr {$west_middle - 1.0}]
place_pin_row {clk_ring} west [expr {$west_middle - 0.5}] [expr {$west_middle + 0.5}]
place_pin_row [concat rst_ring_n [bits ring_node_id 0 2] ring_in_valid [bits ring_in_data 0 47] \
                      ring_out_valid [bits ring_out_data 0 47]] \
  west [expr {$west_middle + 1.0}] [expr {$core_y1 - 1.0}]
