# Setup slack by path group

source [file dirname [info script]]/../flow/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_rc
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -global_routing
  set wires "global-route estimates"
}
set level $::env(LEVEL)
set out [open $::env(REPORT) w]

# Groups by start and end point, the first match wins
# Each entry: name, start pattern, end pattern (regular expressions on full pin names)
set groups(obe_partition) {
  {root_gate_enable  {}                                {u_root_gate\.u_icg/ENA$}}
  {links_in          {^(disp_|res_credit)}             {}}
  {links_out         {}                                {^(disp_credit|res_)}}
  {sram_read         {u_(bank_[0-9]|header_sram)\.u_macro/} {}}
  {sram_input        {}                                {u_(bank_[0-9]|header_sram)\.u_macro/}}
  {forward_to_walk   {}                                {u_context\.current_row\[}}
  {compare_next      {}                                {u_context\.(state|purpose|fail_class|result_|needs_node|has_node|read_|current_valid|previous_valid)}}
  {clock_gates       {}                                {u_icg/ENA$}}
  {other             {}                                {}}
}
set groups(obe_engine) {
  {root_gate_enable  {}                                {u_root_gate\.u_icg/ENA$}}
  {feed_ports        {^feed_}                          {^feed_}}
  {tob_ports         {^tob_}                           {^tob_}}
  {links_to_parts    {}                                {^u_partition_[0-9]/(disp_|res_credit)}}
  {links_from_parts  {^u_partition_[0-9]/(res_|disp_credit)} {}}
  {scan_ports        {^(scan_|u_partition_[0-9]/scan_)} {^(scan_|u_partition_[0-9]/scan_)}}
  {sram_read         {u_macro/}                        {}}
  {sram_input        {}                                {u_macro/}}
  {clock_gates       {}                                {u_icg/ENA$}}
  {other             {}                                {}}
}

# Name the group of a path
proc group_of {level start end} {
  foreach entry $::groups($level) {
    lassign $entry name from to
    set hit_from [expr {$from eq "" || [regexp $from $start]}]
    set hit_to [expr {$to eq "" || [regexp $to $end]}]
    if {$name in {feed_ports tob_ports scan_ports}} {
      if {[regexp $from $start] || [regexp $to $end]} { return $name }
      continue
    }
    if {$hit_from && $hit_to} { return $name }
  }
  return other
}

# Describe a path: stages, cell and wire delay, clock latencies and span
proc describe {path} {
  set points [get_property $path points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set last ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last ne ""} {
      set delta [expr {$arrival - [lindex $last 1]}]
      if {[get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $delta}]
      } else {
        set wire_delay [expr {$wire_delay + $delta}]
      }
    }
    set last [list $pin $arrival]
  }
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  return [list $cells $cell_delay $wire_delay [pin_location $start_pin] [pin_location $end_pin]]
}

# Place of a pin, in microns
proc pin_location {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {0 0} }
    lassign [$term getFirstPinLocation] found x y
    return [list [microns $x] [microns $y]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} { return {0 0} }
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect every end point's worst setup path at SS
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack -scene SS]
puts "path groups: [llength $paths] end points of $level"
set bins {-100 -75 -50 -25 0 25 50 75 100 150 200 300}
foreach entry $groups($level) {
  set name [lindex $entry 0]
  set count($name) 0
  set worst($name) ""
}
set histogram [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set name [group_of $level $start $end]
  incr count($name)
  if {$worst($name) eq ""} {
    set worst($name) $path
  }
  set bin "over"
  foreach edge $bins {
    if {$slack < $edge} { set bin "<$edge"; break }
  }
  dict incr histogram $bin
}

# Write the histogram
puts $out "level $level, period $::env(CORE_PERIOD) ps, setup at SS on $wires"
puts $out "histogram of end point slack (ps)"
foreach edge $bins {
  set key "<$edge"
  puts $out [format "  %-6s %6d" $key [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]]
}
puts $out [format "  %-6s %6d" ">=300" [expr {[dict exists $histogram over] ? [dict get $histogram over] : 0}]]

# Write each group's worst path
puts $out "group worst paths"
foreach entry $groups($level) {
  set name [lindex $entry 0]
  if {$worst($name) eq ""} {
    puts $out [format "  %-18s no path" $name]
    continue
  }
  set path $worst($name)
  lassign [describe $path] cells cell_delay wire_delay from to
  set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  puts $out [format "  %-18s ends %6d  worst %7.1f ps  stages %3d  cells %6.1f ps  wires %6.1f ps  span %6.1f um  launch at %6.1f ps" \
    $name $count($name) [get_property $path slack] $cells $cell_delay $wire_delay $span $launch]
  puts $out "    from [get_full_name [get_property $path startpoint]]"
  puts $out "    to   [get_full_name [get_property $path endpoint]]"
}

# Report the root gate's enable by name
foreach gate [get_cells -quiet *u_root_gate.u_icg] {
  set pin [get_pins [get_full_name $gate]/ENA]
  puts $out "root gate [get_full_name $gate]: enable setup slack [format %.1f [get_property $pin slack_max]] ps, fanout of its clock output [llength [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter {direction == input}]]"
  with_output_to_variable text { report_checks -through $pin -path_delay max -scene SS -format full_clock_expanded -digits 1 }
  puts $out $text
}
close $out
puts "path groups: $::env(REPORT)"
