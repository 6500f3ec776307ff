# ----------------------------------------------------------------------
# sanok_rcu_func.sdc   Functional mode constraints
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_d2d  -period 1000    [get_ports clk_d2d]
create_clock -name clk_ring -period 10000   [get_ports clk_ring]

set_clock_uncertainty -setup 25  [get_clocks clk_core]
set_clock_uncertainty -setup 30  [get_clocks clk_d2d]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  10  [get_clocks {clk_core clk_d2d clk_ring}]

# Clock slew at every tree pin, at every corner
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: each clock multiplexer passes its domain's clock, and
# every scan flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Request and response ports, clk_core
# ----------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

set request_inputs [get_ports {req_valid req_addr[*] req_id[*] req_tag[*]}]
set_input_delay {*}$core_clock -min 0   $request_inputs
set_input_delay {*}$core_clock -max 400 $request_inputs

set core_outputs [get_ports {req_ready rsp_valid rsp_id[*] rsp_tag[*] rsp_error rsp_data[*]}]
set_output_delay {*}$core_clock -min 0   $core_outputs
set_output_delay {*}$core_clock -max 355 $core_outputs

# ----------------------------------------------------------------------
# D2D ports, clk_d2d at its pin
# ----------------------------------------------------------------------

set d2d_inputs [get_ports {d2d_rx_valid d2d_rx_slot[*] d2d_rx_beat d2d_rx_data[*] d2d_tx_credit}]
set_input_delay -clock clk_d2d -min 60  $d2d_inputs
set_input_delay -clock clk_d2d -max 650 $d2d_inputs

set d2d_outputs [get_ports {d2d_tx_valid d2d_tx_slot[*] d2d_tx_addr[*]}]
set_output_delay -clock clk_d2d -min -40 $d2d_outputs
set_output_delay -clock clk_d2d -max 650 $d2d_outputs

# ----------------------------------------------------------------------
# Register ring, clk_ring
# ----------------------------------------------------------------------

set ring_clock [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_clock -min 0    $ring_inputs
set_input_delay {*}$ring_clock -max 5000 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0    $ring_outputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset pin is asynchronous and goes only into its own domain's
# synchroniser. Its input delay gives it that domain's clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_d2d  0 [get_ports rst_d2d_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# Core reset pin to its synchroniser, bounded by the core period
set_max_delay -ignore_clock_latency 888.889 -from [get_ports rst_core_n]
# Asynchronous core reset, no hold check
set_false_path -hold -from [get_ports rst_core_n]

# Link reset pin to its synchroniser, bounded by the link period
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_d2d_n]
# Asynchronous link reset, no hold check
set_false_path -hold -from [get_ports rst_d2d_n]

# Ring reset pin to its synchroniser, bounded by the ring period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n]
# Asynchronous ring reset, no hold check
set_false_path -hold -from [get_ports rst_ring_n]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The chains carry nothing while scan_en is 0, so their ports are timed
# on clk_core and bounded like asynchronous pins
set_input_delay -clock clk_core 0 [get_ports scan_in[*]]
set_output_delay -clock clk_core 0 [get_ports scan_out[*]]

# Idle scan inputs, bounded by the shortest period
set_max_delay -ignore_clock_latency 888.889 -from [get_ports scan_in[*]]
# Idle scan inputs, no hold check
set_false_path -hold -from [get_ports scan_in[*]]

# scan_out is gated by scan_mode, so it is constant here and needs no
# exception

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Core to link: transmit FIFO pointer and words, core reset state. The
# bound is the core period, so that the bits of a Gray pointer arrive
# within one of its steps.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks clk_core] -to [get_clocks clk_d2d]
# Core to link crossing, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_d2d]

# Link to core: completion FIFO pointer and words, link reset and drain
# states, bounded by the core period
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks clk_d2d] -to [get_clocks clk_core]
# Link to core crossing, no hold check
set_false_path -hold -from [get_clocks clk_d2d] -to [get_clocks clk_core]

# Core to ring: register access acknowledge with its held data and the
# core reset state, bounded by the core period
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring crossing, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring to core: register access request with its held data and the ring
# reset state, bounded by the core period
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core crossing, no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
