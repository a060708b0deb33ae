# Engine floorplan

source [file dirname [info script]]/load.tcl
read_kit_lefs
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design obe_engine

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Find the partitions and the top-of-book SRAMs by cell and index
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "obe_partition" && [regexp {partition[^0-9]*([0-9])} [$inst getName] -> index]} {
    set partition($index) $inst
  } elseif {$cell eq "fakeram_256x128" && [regexp {tob[^0-9]*([0-9])} [$inst getName] -> index]} {
    set tob($index) $inst
  }
}
if {[array size partition] != 4 || [array size tob] != 2} {
  error "expected four partitions and two top-of-book SRAMs"
}

# Size the top logic
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "obe_partition"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Two partition widths and the spine across, two heights and the channel down
set part_master [$db findMaster obe_partition]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set part_sites [expr {int(round($part_width / $site_width))}]
set part_rows [expr {int(round($part_height / $row_height))}]
set spine_sites [expr {int(ceil($::env(ENGINE_SPINE_WIDTH) / $site_width))}]
set channel_rows [expr {int(round($::env(ENGINE_CHANNEL) / $row_height))}]
set sites [expr {2 * $part_sites + $spine_sites}]
set rows [expr {2 * $part_rows + $channel_rows}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set spine_width [expr {$spine_sites * $site_width}]
set channel [expr {$channel_rows * $row_height}]

# Keep the rails inside the die; the margin below is a multiple of both the row and the M4 pitch,
# so every partition keeps its pins on the top's tracks
set margin_x $::env(ENGINE_CORE_MARGIN_X)
set margin_y $::env(ENGINE_CORE_MARGIN_Y)
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set top_area [expr {$width * $height - 4 * $part_width * $part_height}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $width $height $die_width $die_height $spine_width $channel]
puts [format "outline: top cells %.1f um2 and SRAMs %.1f um2 in %.1f um2 outside the partitions, %.1f%%" \
  $cell_area $macro_area $top_area [expr {100.0 * ($cell_area + $macro_area) / $top_area}]]

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(MAKE_TRACKS_TCL)

# Mirror the partitions 2x2 around the spine, ports toward the centre
set lower_y $margin_y
set upper_y [expr {$margin_y + $part_height + $channel}]
set west_x $margin_x
set east_x [expr {$margin_x + $part_width + $spine_width}]
foreach {index x y orient} [list 0 $west_x $upper_y R0 1 $east_x $upper_y MY 2 $west_x $lower_y MX 3 $east_x $lower_y R180] {
  place_macro -macro_name [$partition($index) getName] -location [list $x $y] -orientation $orient -exact
  $partition($index) setPlacementStatus FIRM
  puts [format "partition: %-16s %-4s at %8.3f %8.3f" [$partition($index) getName] $orient $x $y]
}

# Stand the top-of-book SRAMs in the spine clear of the port regions, pins facing its centre
set halo $::env(ENGINE_MACRO_HALO)
set tob_width [microns [[$tob(0) getMaster] getWidth]]
set tob_height [microns [[$tob(0) getMaster] getHeight]]
set port_reach [expr {$::env(PART_PORT_SPAN) + $halo}]
set upper_tob_y [snap [expr {$upper_y + $port_reach}] 0.048]
set lower_tob_y [snap [expr {$lower_y + $part_height - $port_reach - $tob_height}] 0.048]
set west_tob_x [expr {$margin_x + ceil(($part_width + $halo) / $site_width) * $site_width}]
set east_tob_x [expr {$margin_x + [snap [expr {$east_x - $margin_x - $halo - $tob_width}] $site_width]}]
foreach {index x y orient} [list 0 $west_tob_x $upper_tob_y MY 1 $east_tob_x $lower_tob_y R0] {
  place_macro -macro_name [$tob($index) getName] -location [list $x $y] -orientation $orient -exact
  $tob($index) setPlacementStatus FIRM
  puts [format "macro: %-32s %-4s at %8.3f %8.3f" [$tob($index) getName] $orient $x $y]
}

# Cut the rows around the partitions and SRAMs and add taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Place a list of pins evenly along a stretch of one edge
set track_offset [dict create M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set track_pitch [dict create M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064]
proc place_pin_row {names edge low high layers} {
  global track_offset track_pitch die_width
  set count [llength $names]
  set spacing [expr {$count > 1 ? ($high - $low) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set along [expr {$low + $index * $spacing}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um over %s" $count $edge $low $high $layers]
}

# Collect the ports of an interface in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Feed into the west channel mouth, top of book out of the east one
set mouth_low [expr {$lower_y + $part_height + 0.3}]
set mouth_high [expr {$upper_y - 0.3}]
place_pin_row [ports_matching {^feed_}] west $mouth_low $mouth_high $::env(ENGINE_PIN_LAYERS_H)
place_pin_row [ports_matching {^tob_}] east $mouth_low $mouth_high $::env(ENGINE_PIN_LAYERS_H)

# Ring, clocks, resets and scan on the south edge under the spine
set south {}
foreach pattern {^ring_in_ {^(clk|rst_n|scan_en|test_mode)$} ^scan_in {^(ring_clk|ring_rst_n)$} ^scan_out ^ring_out_} {
  set south [concat $south [ports_matching $pattern]]
}
place_pin_row $south south [expr {$west_x + $part_width + 1.0}] [expr {$east_x - 1.0}] $::env(ENGINE_PIN_LAYERS_V)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# Power grid: rails and M5/M6 straps in the top, M7 across the die, M8 and M9 for the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch $::env(GRID_M5_PITCH) -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.96 -pitch $::env(GRID_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$::env(GRID_M7_PITCH) / 2.0 - 0.544}] \
  -pitch $::env(GRID_M7_PITCH) -offset 2.0
set bump_pitch $::env(GRID_BUMP_PITCH)
# Bundle the M8 and M9 straps under each bump row and column
# They carry all of the partitions' current from the bumps. M8 allows no strap wider than 2 um, so it gets a strap
# of each net every quarter bump pitch, which also keeps the M7 runs between M8 straps short. M9 takes bundles of
# wider straps under each bump column.
set strap_gap $::env(GRID_TOP_STRAP_GAP)
foreach {layer count width pitch offset} [list \
    M8 $::env(GRID_M8_STRAPS) $::env(GRID_M8_STRAP_WIDTH) $::env(GRID_M8_PITCH) 4.0 \
    M9 $::env(GRID_M9_STRAPS) $::env(GRID_M9_STRAP_WIDTH) $bump_pitch [expr {$bump_pitch / 4.0}]] {
  for {set index 0} {$index < $count} {incr index} {
    set shift [expr {($index - ($count - 1) / 2.0) * ($width + $strap_gap)}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
      -pitch $pitch -offset [expr {$offset + $shift}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts apart; the default arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partition -macro -cells obe_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set_routing_layers -signal M2-$::env(ENGINE_TOP_LAYER) -clock M2-$::env(ENGINE_TOP_LAYER)

report_design_area
write_checkpoint_files $::env(OUT)
