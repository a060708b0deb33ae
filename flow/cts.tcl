# Partition clock tree

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
read_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Price clock wires as M5, where the trunks will run
# The platform's clock wire value (51 ohm/um) is for thin layers and overbuilds the tree.
set_wire_rc -clock -layer M5

# Find the root gate on the clock port
set root_gate ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq ""} {
  error "no clock gate on clk"
}
set gated_net [[$root_gate findITerm GCLK] getNet]
puts "root gate: [$root_gate getName], gated clock [$gated_net getName] with [llength [$gated_net getITerms]] pins"

# Build the trees below the root gate
# The skew bound and the rule against copies of the root gate are options of the tool's own, set in its hook.
if {[info exists ::env(CTS_TREE_HOOK)]} {
  source $::env(CTS_TREE_HOOK)
} else {
  clock_tree_synthesis
}
if {[[$root_gate findITerm CLK] getNet] ne [[$block findBTerm clk] getNet]} {
  error "the tree was built ahead of the root gate"
}

# Check that the SRAMs are clocked behind the root gate alone
# The SRAM clock pins stay sinks of the tree, which balances them with the registers. A leaf gate in front of one
# would clock it only in the cycles that open that gate.
check_sram_clocks [$root_gate getName]

# Move the tree's buffers off the row ends beside the macros
# Those rows end at a halo and are fed through the thin rails from one side, and a large clock buffer there drew the
# partition's worst drop (run 54: 0.54% on VSS beside the header SRAM, against 0.4%). Each buffer within an M5 pitch
# of a halo is moved along its row until it stands an M5 pitch and a micron from it, where straps feed it from both
# sides.
set keep [expr {$::env(GRID_M5_PITCH) + 1.0}]
set halo_x $::env(PART_BANK_HALO_X)
set halo_y $::env(PART_BANK_HALO_Y)
set moved 0
foreach macro [$block getInsts] {
  if {![string match fakeram* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set left [expr {[microns [$box xMin]] - $halo_x}]
  set right [expr {[microns [$box xMax]] + $halo_x}]
  set bottom [expr {[microns [$box yMin]] - $halo_y}]
  set top [expr {[microns [$box yMax]] + $halo_y}]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x0 [microns [$cell xMin]]
    set x1 [microns [$cell xMax]]
    set y0 [microns [$cell yMin]]
    set y1 [microns [$cell yMax]]
    if {$y1 <= $bottom || $y0 >= $top} {
      continue
    }
    if {$x0 >= $right && $x0 - $right < $keep} {
      $inst setLocation [dbu [expr {$right + $keep}]] [$cell yMin]
      incr moved
    } elseif {$x1 <= $left && $left - $x1 < $keep} {
      $inst setLocation [dbu [expr {$left - $keep - ($x1 - $x0)}]] [$cell yMin]
      incr moved
    }
  }
}
puts "clock buffers: $moved moved off the row ends beside the macros"

# Move the tree's buffers off the rows at the core's top and bottom edges
# Those rows lie beyond the last M6 strap of one supply and are fed from one side by the M5 straps alone, and two
# leaf buffers of the bank clocks there drew the partition's worst drop (run 85: 0.43% on VSS at 1 GHz, against
# 0.4%). Each buffer within an M6 pitch of the edge is moved towards the core until it stands an M6 pitch from it.
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set edge_keep $::env(GRID_M6_PITCH)
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set y0 [microns [$cell yMin]]
  set y1 [microns [$cell yMax]]
  if {$core_top - $y1 < $edge_keep} {
    $inst setLocation [$cell xMin] [dbu [expr {$core_top - $edge_keep - ($y1 - $y0)}]]
    incr moved
  } elseif {$y0 - $core_bottom < $edge_keep} {
    $inst setLocation [$cell xMin] [dbu [expr {$core_bottom + $edge_keep}]]
    incr moved
  }
}
detailed_placement
puts "clock buffers: $moved moved off the rows at the core's edges"

# Time the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
check_port_spread $reports/4_cts_port_spread_tree.rpt $::env(PORT_SPREAD_LIMIT)
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "sram clock: %s at %.1f ps (SS), %.1f ps (FF)" [$inst getName] \
      [pin_latency $pin clk SS] [pin_latency $pin clk FF]]
  }
}

# Repair slew and load, then setup at SS and hold at FF
keep_port_buffers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalise the new cells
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

# Hold every port register to the mean clock arrival before the tree is saved
if {![check_port_spread $reports/4_cts_port_spread.rpt $::env(PORT_SPREAD_LIMIT)]} {
  error "port registers are off the mean clock arrival"
}
write_checkpoint_files $::env(OUT)
