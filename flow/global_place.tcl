# Global placement and scan stitching

source [file dirname [info script]]/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
read_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# Place for wire length first, leaving scan_en to its own tree
set_dont_touch [get_nets scan_en]
global_placement -density $::env(DENSITY)
unset_dont_touch [get_nets scan_en]

# Stitch the chains on the placed flops
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/spare_cells.tcl

# Place again for timing with ideal clocks, keeping the scan_en tree
set tree_nets [get_nets -quiet {scan_en scan_en_tree_*}]
set_dont_touch $tree_nets
global_placement -timing_driven -incremental -density $::env(DENSITY)
unset_dont_touch $tree_nets

# Give every switching port a buffer of its own, after timing-driven placement, which would move loads onto the ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Buffer test_mode too, which case analysis hides from buffer_ports
insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell $::env(PORT_BUFFER) \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

estimate_parasitics -placement
report_worst_slack -max
write_checkpoint_files $::env(OUT)
write_verilog $::env(OUT).v
