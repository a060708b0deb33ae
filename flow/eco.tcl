# Hold ECO on the routed design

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

# Time the routed design on its extracted wires
foreach corner {SS FF} {
  read_spef -corner $corner $::env(IN).spef
}
set hold_before [corner_slack FF min]
set setup_before [corner_slack SS max]
puts [format "eco: routed design at setup %s ps (SS), hold %s ps (FF), target hold %s ps" \
  $setup_before $hold_before $::env(ECO_HOLD_TARGET)]

# Repair hold only where the extracted wires left less than the target
# Detailed routing moves the hold slack of the scan hops by a few ps against the estimate that global routing
# repaired to, so the last buffers go in here, on the extracted design, without giving up any setup.
set spef [file rootname $::env(OUT)].spef
if {$hold_before < $::env(ECO_HOLD_TARGET)} {
  keep_port_buffers
  remove_fillers
  set cells_before [llength [get_cells *]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET)
  puts "eco: [expr {[llength [get_cells *]] - $cells_before}] hold buffers inserted"
  detailed_placement
  check_placement -verbose

  # Route the changed nets again and keep the rest
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  set drc_file $reports/5_3_eco_drc.rpt
  file delete $drc_file
  detailed_route -output_drc $drc_file -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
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
  puts "eco: detailed route: $violations violations"
  if {$violations > 0} {
    write_db $::env(OUT)_failed.odb
    error "the ECO route left $violations violations, kept in $::env(OUT)_failed.odb"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_checkpoint_files $::env(OUT)
  read_extracted $::env(OUT).def $spef
} else {
  puts "eco: nothing to repair"
  write_checkpoint_files $::env(OUT)
  file copy -force $::env(IN).spef $spef
}

# Report the design as it leaves the ECO
report_clock_latency -scene SS -digits 1 > $reports/5_3_eco_latency.rpt
report_clock_latency -scene FF -digits 1 >> $reports/5_3_eco_latency.rpt
report_clock_skew -scene SS -digits 1 >> $reports/5_3_eco_latency.rpt
report_clock_skew -hold -scene FF -digits 1 >> $reports/5_3_eco_latency.rpt
report_checks -scene SS -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_3_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.rpt
stage_summary $reports/5_3_eco_summary.rpt
check_port_spread $reports/5_3_eco_port_spread.rpt $::env(PORT_SPREAD_LIMIT)
puts [format "eco: setup %s ps (SS), hold %s ps (FF)" [corner_slack SS max] [corner_slack FF min]]
