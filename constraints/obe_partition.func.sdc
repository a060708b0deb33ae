# Book partition, functional mode

# Run-time switches
# SCAN_CONTROLS_FREE=1 leaves scan_en and test_mode untied for the flow, which then repairs shift hold too.
# NO_DRIVING_CELLS=1 leaves out the port drivers, for writing the partition's timing views.
set scan_controls_free [expr {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)}]
set driving_cells [expr {![info exists ::env(NO_DRIVING_CELLS)] || !$::env(NO_DRIVING_CELLS)}]

# Clocks
# Core period of the speed grade, in ps
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros come with a typical view alone, so their delays get 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
if {!$scan_controls_free} {
  # Scan shift and the test reset bypass are off in functional operation.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port drivers and loads
if {$driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports {disp_credit res_wake res_valid res_data[*]}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Dispatch and result links
# Every link signal is a flop-to-flop cycle across the boundary. The partition keeps 511 ps of each cycle at every
# grade (478 ps after the uncertainty), and the top's flop, the channel wire and its buffers get the rest.
set link_outside [expr {$core_period - 511}]
set link_inputs [get_ports {disp_wake disp_valid disp_data[*] res_credit}]
set link_outputs [get_ports {disp_credit res_wake res_valid res_data[*]}]
set_input_delay {*}$core -max $link_outside $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_outside $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] part_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports
# Chains 0 and 1 shift on clk and chain 2 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core -max $link_outside $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $link_outside $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2]}]
# The test controls change only between test phases, so the flow times them from the clock edge.
if {$scan_controls_free} {
  set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
  # Both sign-off modes hold scan_en and test_mode constant, so neither times a path from them. The flow leaves
  # those paths out too, so that its worst paths are the sign-off's, while the shift paths keep their hold repair.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Ring and core crossings
# Configuration and counter snapshots cross as held words beside a toggle that passes a two-flop synchroniser.
# The bound keeps each held word ahead of its synchronised toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Counter requests, acknowledges and the core reset state cross the same way toward the ring.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n assert at any time and release through their own reset synchronisers, so only their flight
# to the synchroniser clears is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset ports have no clock, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
