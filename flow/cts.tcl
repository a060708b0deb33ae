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

# Take the SRAM clock pins off the gated net
# The tree builder would give them a tree of their own, clocked well before the registers. They are hung on
# the register tree once it stands, so that their clock arrives with the registers' clock.
set macro_pins {}
foreach iterm [$gated_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "sram clocks: [llength $macro_pins] pins taken off [$gated_net getName]"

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

# Hang each SRAM clock pin on the register tree
# Each pin gets a copy of the nearest leaf buffer, driven from that leaf's own input and placed beside it, so the
# SRAM is clocked with the registers and the leaf keeps its load. The bank clock pins sit at the top end of the
# banks, beside channels without rows, whose rails are fed from one side only: a copy placed by the pin drew the
# worst supply drop of the partition there.
set leaves {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
}
set leaves [lsort -unique $leaves]
if {[llength $leaves] == 0} {
  error "no buffered leaf net on the register tree"
}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign [$best getLocation] place_x place_y
  $iterm connect [[$best findITerm A] getNet]
  set copy [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins [$macro getName]/clk] \
    -location [list [microns $place_x] [microns $place_y]] -buffer_name sram_clock -net_name sram_clock]
  puts [format "sram clock: %s from the input of %s, %.1f um from it" [$macro getName] [$best getName] [microns $best_distance]]
}
detailed_placement

# Time the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
check_port_spread $reports/4_cts_port_spread_tree.rpt $::env(PORT_SPREAD_LIMIT)
foreach iterm $macro_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  puts [format "sram clock: %s at %.1f ps (SS), %.1f ps (FF)" [[$iterm getInst] getName] \
    [pin_latency $pin clk SS] [pin_latency $pin clk FF]]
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
