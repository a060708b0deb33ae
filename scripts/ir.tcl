# Engine supply drop at the bumps

source [file dirname [info script]]/../flow/load.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports

# Price wires and vias as the platform does, M8 and M9 at the extraction rules' figures
read_rc
read_spef $::env(SPEF)

# Take the workload's activity of the top's own nets
if {![info exists ::env(SAIF)] || ![file exists $::env(SAIF)]} {
  error "ir: no activity file of the workload (SAIF)"
}
source [file join [file dirname [info script]] activity.tcl]
lassign [annotate $::env(SAIF) [get_property [get_clocks clk] period]] nets missing duration
puts "ir: activity of $nets nets of the top over $duration time units, $missing nets of other levels left out"
if {$nets == 0} {
  error "ir: no net of the top found in $::env(SAIF)"
}

# Give the partitions their own sign-off power and the SRAMs their full-access figure
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "obe_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PARTITION_POWER_MW) * 1e-3}]
  } elseif {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) * 1e-3}]
  }
}
report_power > $reports/ir_power.rpt

# Solve each rail from its bumps
set supply $::env(SUPPLY_VOLTS)
set worst_pct 0.0
set summary [open $reports/ir.rpt w]
foreach {net sources} [list VDD $::env(VSRC_VDD) VSS $::env(VSRC_VSS)] {
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv
  set log [utl::teeStringEnd]
  set drop ""
  foreach line [split $log "\n"] {
    regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*(m?V)} $line -> drop unit
  }
  if {$drop eq ""} {
    error "ir: no worst drop in the analysis of $net"
  }
  if {$unit eq "mV"} {
    set drop [expr {$drop / 1000.0}]
  }
  set pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set line [format "ir %s: worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$drop * 1000}] $pct $supply]
  puts $line
  puts $summary $line
}
set verdict [expr {$worst_pct <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}]
set line [format "%s: worst drop %.3f%% (limit %.1f%%)" $verdict $worst_pct $::env(LIMIT_PCT)]
puts $line
puts $summary $line
close $summary
if {$verdict ne "PASS"} {
  error "ir: the drop is over the limit"
}
