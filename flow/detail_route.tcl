# Partition detailed route and fill

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# Make the guides again from the saved placement
global_route

# Route in detail to a clean result
set drc_file $reports/5_2_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -droute_end_iter 64 \
  -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1

# Count what the router left
if {![file exists $drc_file]} {
  error "the router wrote no violation report"
}
set violations 0
set handle [open $drc_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $handle
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $::env(OUT)_failed.odb
  error "detailed route left $violations violations, kept in $::env(OUT)_failed.odb"
}

# Fill every gap in the rows
# Fillers alone go in after routing, because decap cells carry M1 that can crowd the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the routed design before extraction, which drops the router's patches
write_checkpoint_files $::env(OUT)

# Time the routed design on extracted wires at both corners
read_extracted $::env(OUT).def $::env(OUT).spef
report_clock_latency -scene SS -digits 1 > $reports/5_route_latency.rpt
report_clock_latency -scene FF -digits 1 >> $reports/5_route_latency.rpt
report_clock_skew -scene SS -digits 1 >> $reports/5_route_latency.rpt
report_clock_skew -hold -scene FF -digits 1 >> $reports/5_route_latency.rpt
report_checks -scene SS -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
stage_summary $reports/5_route_summary.rpt
check_port_spread $reports/5_route_port_spread.rpt $::env(PORT_SPREAD_LIMIT)
