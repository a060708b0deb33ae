# Partition global route

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
file mkdir $reports

# Keep signals and clocks on M2 up to the partition's top layer
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# Route once to time the repairs on real routes
global_route -congestion_report_file $reports/5_1_grt_congestion_first.rpt
estimate_parasitics -global_routing
puts [format "first global route: setup %s ps (SS), hold %s ps (FF)" [corner_slack SS max] [corner_slack FF min]]

# Repair slew, setup and hold on the routes
keep_port_buffers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Route again and stop on any overflow
utl::teeStringBegin
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
set route_log [utl::teeStringEnd]
set congestion [open $reports/5_1_grt_congestion_summary.rpt w]
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^(M[0-9]|Total) } $line] || [regexp {GRT-0018} $line]} {
    puts $congestion $line
  }
  regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
close $congestion
if {$overflow eq ""} {
  error "no final congestion report in the global route log"
}
if {$overflow > 0} {
  error "global route ends with an overflow of $overflow"
}
puts "global route: no overflow"

# Report timing on the final routes
estimate_parasitics -global_routing
report_clock_latency -scene SS -digits 1 > $reports/5_1_grt_latency.rpt
report_clock_latency -scene FF -digits 1 >> $reports/5_1_grt_latency.rpt
report_clock_skew -scene SS -digits 1 >> $reports/5_1_grt_latency.rpt
report_clock_skew -hold -scene FF -digits 1 >> $reports/5_1_grt_latency.rpt
report_checks -scene SS -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
stage_summary $reports/5_1_grt_summary.rpt
check_port_spread $reports/5_1_grt_port_spread.rpt $::env(PORT_SPREAD_LIMIT)

write_checkpoint_files $::env(OUT)
