# Repair and detailed placement

source [file dirname [info script]]/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
read_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design

# Legalise and refine
detailed_placement
improve_placement
check_placement -verbose

write_checkpoint_files $::env(OUT)
write_verilog $::env(OUT).v

# Report timing with ideal clocks at this corner
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt
report_design_area > $reports/3_place_area.rpt

# Summarise slack and the threshold mix
set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "setup wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
set counts [dict create]
set total 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    incr spares
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour] && ![string match TAPCELL* $cell]} {
    dict incr counts $flavour
    incr total
  }
}
foreach flavour {L R SL} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  puts $summary [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary [format "spare cells %d, %.2f%% of the logic" $spares [expr {100.0 * $spares / max($total, 1)}]]
close $summary
puts [exec cat $reports/3_place_summary.rpt]

# Estimate congestion with a trial global route, kept out of the checkpoint
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
set route_log [utl::teeStringEnd]
set congestion [open $reports/3_place_congestion_summary.rpt w]
foreach line [split $route_log "\n"] {
  if {[regexp {^(M[0-9]|Total) } $line] || [regexp {GRT-(9038|9011|0018)} $line]} {
    puts $congestion $line
  }
}
close $congestion
