# Engine clock tree
# The partitions' clock pins stay sinks of the tree, which balances them with the insertion delay that their
# timing views give, so that their registers are clocked with the engine's own. The top-of-book SRAMs stay sinks
# too, as in the partition.

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
read_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set_wire_rc -clock -layer M5

# Build the trees
if {[info exists ::env(CTS_TREE_HOOK)]} {
  source $::env(CTS_TREE_HOOK)
} else {
  clock_tree_synthesis
}

# Check that the SRAMs are clocked behind the root gate alone
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_root_gate* [$inst getName]]} {
    lappend root_gates [$inst getName]
  }
}
if {[llength $root_gates] != 1} {
  error "expected one root gate, found {$root_gates}"
}
set root_gate [lindex $root_gates 0]
check_sram_clocks $root_gate

# Time the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
check_port_spread $reports/4_cts_port_spread_tree.rpt $::env(PORT_SPREAD_LIMIT)

# Partition clock pins: arrival at the pin, and with the view's insertion delay, against the engine's registers
proc partition_clock_report {file} {
  set report [open $file w]
  foreach corner {SS FF} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set latency [pin_latency $pin clk $corner]
      if {$latency ne ""} {
        set sum [expr {$sum + $latency}]
        incr count
      }
    }
    set mean [expr {$sum / max($count, 1)}]
    puts $report [format "clk %s: engine registers' mean arrival %.1f ps over %d registers" $corner $mean $count]
    foreach pin [get_pins u_partition_*/clk] {
      set latency [pin_latency $pin clk $corner]
      puts $report [format "clk %s: %s arrives at %.1f ps" $corner [get_full_name $pin] $latency]
    }
  }
  close $report
  puts [exec cat $file]
}
partition_clock_report $reports/4_cts_partition_clocks_tree.rpt

# Repair slew and load, then setup at SS and hold at FF
keep_port_buffers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report the tree, the ports and the slack at both corners
estimate_parasitics -placement
report_clock_latency -scene SS -digits 1 > $reports/4_cts_latency.rpt
report_clock_latency -scene FF -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -scene SS -digits 1 >> $reports/4_cts_latency.rpt
report_clock_skew -hold -scene FF -digits 1 >> $reports/4_cts_latency.rpt
report_checks -scene SS -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
stage_summary $reports/4_cts_summary.rpt
partition_clock_report $reports/4_cts_partition_clocks.rpt

if {![check_port_spread $reports/4_cts_port_spread.rpt $::env(PORT_SPREAD_LIMIT)]} {
  error "port registers are off the mean clock arrival"
}
write_checkpoint_files $::env(OUT)
