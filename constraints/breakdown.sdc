# Single module, functional mode

# Clocks
# The core clock of a module may arrive on clk alone or on clk and clk_free (ring_node), which are one clock in the
# partition. A module with a ring_clk port gets the ring clock too. No port takes a delay, so paths that start or end
# at a port are untimed and their logic is built for area.
create_clock -name clk -period 1111 [get_ports -quiet {clk clk_free}]
set ring_port [get_ports -quiet ring_clk]
if {[llength $ring_port]} {
  create_clock -name ring_clk -period 10000 $ring_port
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports]} {
  set_case_analysis 0 $test_ports
}
