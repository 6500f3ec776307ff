# ----------------------------------------------------------------------
# sanok_rcu_shift.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Clock slew at every tree pin, at every corner
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: the three clock multiplexers pass scan_clk to every domain
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flip-flop takes its scan input and every clock
# gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file has a typical view only
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late  1.10 -cell_delay $register_file

# ----------------------------------------------------------------------
# Ports, scan_clk
# ----------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]

# Every data port, the scan chains' included, is driven and sampled by
# the tester on scan_clk
set data_inputs [get_ports {scan_in[*] req_valid req_addr[*] req_id[*] req_tag[*] d2d_rx_* d2d_tx_credit ring_in_* ring_node_id[*]}]
set_input_delay {*}$scan_clock -min 0    $data_inputs
set_input_delay {*}$scan_clock -max 3000 $data_inputs

set data_outputs [all_outputs]
set_output_delay {*}$scan_clock -min 0    $data_outputs
set_output_delay {*}$scan_clock -max 3000 $data_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The reset pins stay asynchronous while shifting, and their input delay
# gives them scan_clk
set resets [get_ports {rst_core_n rst_d2d_n rst_ring_n}]
set_input_delay -clock scan_clk 0 $resets

# Reset pins to their synchronisers, bounded by the tester's budget
set_max_delay -ignore_clock_latency 3000 -from $resets
# Asynchronous resets, no hold check
set_false_path -hold -from $resets

# ----------------------------------------------------------------------
# Paths between domains
# ----------------------------------------------------------------------

# With scan_en at 1 every SDFHx1 loads SI and ignores D (its next_state).
# Its Liberty checks D under !SE and also without a condition, and
# OpenSTA keeps the unconditional check under case analysis. A functional
# path from one domain's tree into another's would then be held to a
# scan_clk hold check that no flip-flop captures. Those checks are
# removed for D pins fed from another domain. The chains themselves stay
# inside one domain and keep theirs. The scan shift simulation
# (scripts/scan_shift_sim.py) is the assertion behind this: it drives every
# functional input at random during the flush, and every chain fails
# when scan_en is held at 0 instead.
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
  # Shift mode: D is not captured, no hold check from another domain
  set_false_path -hold -from $other_pins -to $capture_pins
}
