# Partition floorplan

source [file dirname [info script]]/load.tcl
read_kit_lefs
read_verilog $::env(NETLIST)
link_design obe_partition

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Sum the cell area, counting each plain flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the frozen outline; the cell area only sets the utilisation
set margin_x $::env(PART_CORE_MARGIN_X)
set margin_y $::env(PART_CORE_MARGIN_Y)
set rows $::env(PART_CORE_ROWS)
set sites $::env(PART_CORE_SITES)
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: %d rows x %d sites, core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.2f%%" \
  $rows $sites $width $height $die_width $die_height $utilisation]

# Report a utilisation more than a point away from its target
if {abs($utilisation - $::env(PART_UTILISATION)) > 1.0} {
  puts [format "outline: utilisation %.2f%% is more than a point from the target of %s%%" \
    $utilisation $::env(PART_UTILISATION)]
}

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(MAKE_TRACKS_TCL)

# Find the banks by cell and index, and the header SRAM by cell
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "fakeram_256x128" && [regexp {bank[^0-9]*([0-9])} [$inst getName] -> index]} {
    set bank($index) $inst
  } elseif {$cell eq "fakeram_256x64"} {
    set header $inst
  }
}
if {[array size bank] != 4 || ![info exists header]} {
  error "expected four banks and a header SRAM, found [array names bank] and [info exists header]"
}

# Place a macro by its lower-left corner, on the M4 track grid
proc place_at {inst x y orient} {
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro: %-32s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Banks along the far end: two MY facing east, the walk region, two R0 facing west
set bank_width [microns [[$bank(0) getMaster] getWidth]]
set bank_height [microns [[$bank(0) getMaster] getHeight]]
set channel $::env(PART_BANK_CHANNEL)
set halo_x $::env(PART_BANK_HALO_X)
set bank_y [expr {$margin_y + $height - $bank_height}]
set first_x $margin_x
set second_x [expr {$margin_x + ceil(($bank_width + $channel) / $site_width) * $site_width}]
set third_x [expr {$margin_x + [snap [expr {$width - 2 * $bank_width - $channel}] $site_width]}]
set fourth_x [expr {$margin_x + [snap [expr {$width - $bank_width}] $site_width]}]
place_at $bank(0) $first_x $bank_y MY
place_at $bank(1) $second_x $bank_y MY
place_at $bank(2) $third_x $bank_y R0
place_at $bank(3) $fourth_x $bank_y R0
set walk_left [expr {$second_x + $bank_width}]
set walk_right $third_x
puts [format "walk region: %.2f um between the pin edges" [expr {$walk_right - $walk_left}]]

# Header SRAM below the walk region, pins facing the ports
set header_width [microns [[$header getMaster] getWidth]]
set header_height [microns [[$header getMaster] getHeight]]
set header_x [expr {$margin_x + [snap [expr {($walk_left + $walk_right - $header_width) / 2 - $margin_x}] $site_width]}]
set header_y [expr {$bank_y - $::env(PART_HEADER_GAP) - $header_height}]
place_at $header $header_x $header_y MY

# Cut the rows around the macros and add taps
set halo_y $::env(PART_BANK_HALO_Y)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Block placement over the halos too; the channel between two banks is two halos wide, so it holds no rows
set core [$block getCoreArea]
foreach macro [list $bank(0) $bank(1) $bank(2) $bank(3) $header] {
  set box [$macro getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - [dbu $halo_x])}] [expr {max([$core yMin], [$box yMin] - [dbu $halo_y])}] \
    [expr {min([$core xMax], [$box xMax] + [dbu $halo_x])}] [expr {min([$core yMax], [$box yMax] + [dbu $halo_y])}]
}

# Block the top corners of the walk region above the last M6 strap pair, inside the row-end caps
# The rows there end at a bank's halo and take their supply from one side through the thin rails, and the tree
# puts the banks' clock buffers there, beside the clock pins: in run 51 two BUFx24 drew a drop of 1.06% on VSS.
set m6_offset 1.0
set m6_pair 1.536
set m6_top [expr {[microns [$core yMin]] + $m6_offset + floor(($height - $m6_offset - $m6_pair) / $::env(GRID_M6_PITCH)) \
  * $::env(GRID_M6_PITCH) + $m6_pair}]
set corner [expr {$halo_x + $::env(GRID_M5_PITCH)}]
set inside [expr {$halo_x + 3 * $site_width}]
foreach {x0 x1} [list [expr {$walk_left + $inside}] [expr {$walk_left + $corner}] \
    [expr {$walk_right - $corner}] [expr {$walk_right - $inside}]] {
  odb::dbBlockage_create $block [dbu $x0] [dbu $m6_top] [dbu $x1] [$core yMax]
  puts [format "corner: no cells in %.2f to %.2f, %.2f to %.2f um" $x0 $x1 $m6_top [microns [$core yMax]]]
}

# Order the ports from the engine's centre line up the east edge
set groups {
  dispatch {^disp_}
  control {^(clk|rst_n|scan_en|test_mode|part_id|scan_in|scan_out)}
  result {^res_}
  ring {^ring_}
}
set ordered {}
set seen {}
foreach {group pattern} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[regexp $pattern $name] && [lsearch -exact $seen $name] < 0} {
      lappend names $name
      lappend seen $name
    }
  }
  set ordered [concat $ordered [lsort -dictionary $names]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $seen $name] < 0} {
    error "port $name belongs to no pin group"
  }
}

# Spread the pins over the span, alternating layers
set layers $::env(PART_PIN_LAYERS)
set track_offset [dict create M4 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M6 0.064]
set span_low $::env(PART_PORT_MARGIN)
set span_high [expr {$::env(PART_PORT_SPAN) - $::env(PART_PORT_MARGIN)}]
set count [llength $ordered]
set spacing [expr {($span_high - $span_low) / double($count - 1)}]
puts [format "pins: %d on the east edge, %.3f um apart over %s" $count $spacing $layers]
set index 0
foreach name $ordered {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set y [expr {$span_low + $index * $spacing}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  if {$name eq "clk"} {
    set clock_y $y
  }
  incr index
}

# Power grid: rails, M5 and M6 straps, pins on M6, macros from their M4 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch $::env(GRID_M5_PITCH) -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.96 -pitch $::env(GRID_M6_PITCH) -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Put the root gate beside the clock pin, after the grid so its rail keeps its vias
set clock_net [[$block findBTerm clk] getNet]
set root_gate ""
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq ""} {
  error "no clock gate on clk"
}
set gate_width [microns [[$root_gate getMaster] getWidth]]
set gate_x [expr {$margin_x + [snap [expr {$width - 8.0}] $site_width]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [dbu $clock_y] && [$box yMax] > [dbu $clock_y]} {
    set gate_y [microns [$box yMin]]
    set orient [$row getOrient]
  }
}
set blocked 1
while {$blocked} {
  set blocked 0
  set box [list [dbu $gate_x] [dbu $gate_y] [dbu [expr {$gate_x + $gate_width}]] [dbu [expr {$gate_y + $row_height}]]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || $inst eq $root_gate} { continue }
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0]
        && [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
      set gate_x [expr {$gate_x - 4 * $site_width}]
      set blocked 1
      break
    }
  }
}
$root_gate setOrient $orient
$root_gate setLocation [dbu $gate_x] [dbu $gate_y]
$root_gate setPlacementStatus FIRM
puts [format "root gate: %s at %.3f %.3f" [$root_gate getName] $gate_x $gate_y]

# Keep signals off the supply layers above M6
set_routing_layers -signal M2-$::env(PART_TOP_LAYER) -clock M2-$::env(PART_TOP_LAYER)

report_design_area
write_checkpoint_files $::env(OUT)
