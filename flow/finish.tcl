# Partition final checks and views

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_rc
set reports $::env(REPORTS)
file mkdir $reports

# Check cells, supplies and the router's rules
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set drc_file $reports/6_final_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
set violations 0
if {![file exists $drc_file]} {
  error "the router's check wrote no report"
}
set handle [open $drc_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $handle
puts "final: $violations router violations"
if {$violations > 0} {
  error "the routed design breaks $violations rules"
}

# Antenna rules
# The kit's technology LEF carries no antenna rules and the library no diode cell, so the check has no rule to
# apply and the router's antenna repair nothing to act on; the count is reported all the same.
set antenna_file $reports/6_final_antenna.rpt
set antenna_violations [check_antennas -report_file $antenna_file]
puts "final: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "the routed design breaks $antenna_violations antenna rules"
}

# Write the final views, the netlist without fillers
write_def $::env(OUT).def
write_db $::env(OUT).odb
set fillers [lsort -unique [lmap filler $::env(FILL_CELLS) { set filler }]]
write_verilog -remove_cells $fillers $::env(OUT).v
puts "final: $::env(OUT).def, .odb and .v"
