# ----------------------------------------------------------------------
# sanok_rcu_flow.sdc   Flow constraints covering both modes
# ----------------------------------------------------------------------

# This is the one SDC of the flow, shared by the functional and the
# shift mode. It takes the functional constraints, frees scan_mode and
# scan_en and adds scan_clk, so that timing repair sees the shift paths
# and the registers behind clock gates, which a scan_en held at 1 would
# leave untimed. Sign-off reads the two mode files instead.
source $::env(DESIGN_DIR)/sanok_rcu_func.sdc

# Both modes at once: the multiplexers pass either clock
unset_case_analysis [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# scan_clk and the functional clocks reach the same registers through
# the multiplexers but are never selected together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_d2d clk_ring}]

# ----------------------------------------------------------------------
# Scan ports and scan_en, scan_clk
# ----------------------------------------------------------------------

# The functional bounds on the scan ports give way to their shift budget
unset_path_exceptions -from [get_ports scan_in[*]]
unset_input_delay -clock clk_core [get_ports scan_in[*]]
unset_output_delay -clock clk_core [get_ports scan_out[*]]

set scan_clock [at_mean_arrival scan_clk]

set_input_delay {*}$scan_clock -min 0    [get_ports scan_in[*]]
set_input_delay {*}$scan_clock -max 3000 [get_ports scan_in[*]]
set_output_delay {*}$scan_clock -min 0    [get_ports scan_out[*]]
set_output_delay {*}$scan_clock -max 3000 [get_ports scan_out[*]]

# Shift mode samples every other output on scan_clk too, so that hold
# repair pads those outputs for the scan tree
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}
set_output_delay {*}$scan_clock -min 0    -add_delay $data_outputs
set_output_delay {*}$scan_clock -max 3000 -add_delay $data_outputs

# scan_en reaches every flip-flop and clock gate, so it is timed here
# and repair buffers it. Both mode files hold it constant.
set_input_delay {*}$scan_clock -min 0    [get_ports scan_en]
set_input_delay {*}$scan_clock -max 3000 [get_ports scan_en]
# scan_en is constant in each mode, so its hold check would only pad a static net
set_false_path -hold -from [get_ports scan_en]

# ----------------------------------------------------------------------
# Paths between domains on scan_clk
# ----------------------------------------------------------------------

# scan_clk also times each functional path from one domain's tree into
# another's. The functional clocks already drop their hold checks, and
# in shift mode no SDFHx1 captures D (see the shift mode constraints),
# so those hold checks are removed here too. Hold repair would otherwise
# pad every crossing for the difference between two trees.
foreach domain {core d2d ring} {
  set sinks [get_fanout -from [get_pins u_${domain}_clock_mux.u_mux/Y] -flat -only_cells -endpoints_only]
  set clock_pins($domain) [get_pins -of_objects $sinks -filter "is_register_clock"]
}
foreach domain {core d2d ring} {
  set other_pins {}
  foreach other {core d2d ring} {
    if {$other ne $domain} { lappend other_pins {*}$clock_pins($other) }
  }
  set capture_pins [get_pins -of_objects [get_cells -of_objects $clock_pins($domain)] -filter "lib_pin_name == D"]
  # No D capture across domains in shift mode, no hold check
  set_false_path -hold -from $other_pins -to $capture_pins
}
