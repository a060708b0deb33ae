# Engine number on the ring, functional ECO of the routed top

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

# Nets whose pins change, for the router
set touched {}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $name
  return $net
}

proc new_cell {name cell pins} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: cell $name exists"
  }
  set inst [odb::dbInst_create $::block [master $cell] $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  # A kept port buffer is released for the edit and kept again
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::touched [$net getName]
}

proc existing_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the released top"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Net that a port's buffer drives, or that drives an output port's buffer
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "eco: port $port has no buffer"
}

# Start the incremental route before the netlist changes
remove_fillers
global_route -start_incremental
set new_cells {}
set released_insts [$block getInsts]
foreach inst $released_insts {
  set released([$inst getName]) 1
}

# New ports and their buffers
# Inputs take the ring inputs' cell and outputs the ring outputs', as the released ports do.
set port_cell [[[port_buffer ring_in_valid] getMaster] getName]
proc new_port {name direction} {
  set net [new_net $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  return $net
}

set number {}
set field {}
foreach bit {0 1 2 3} {
  set port [new_port "ring_in_engine_number\[$bit\]" INPUT]
  set net [new_net engine_number_$bit]
  new_cell ring_in_engine_number_${bit}_buffer $port_cell [list A $port Y $net]
  lappend number $net
  set port [new_port "ring_in_data\[[expr {48 + $bit}]\]" INPUT]
  set net [new_net engine_field_$bit]
  new_cell ring_in_data_[expr {48 + $bit}]_buffer $port_cell [list A $port Y $net]
  lappend field $net
}

# Mark requests for other engines
# foreign is the mark; the top's node and the partitions see the response bit set for a marked request.
set response_buffer [port_buffer {ring_in_data[45]}]
set response [pin_net $response_buffer Y]
set response_loads {}
foreach iterm [$response getITerms] {
  if {[$iterm getInst] ne $response_buffer} {
    lappend response_loads $iterm
  }
}
set differs {}
foreach bit {0 1 2 3} {
  set net [new_net engine_differs_$bit]
  new_cell engine_compare_$bit XOR2x1_ASAP7_75t_L [list A [lindex $field $bit] B [lindex $number $bit] Y $net]
  lappend differs $net
}
set other_engine [new_net other_engine]
new_cell engine_other OR4x1_ASAP7_75t_L [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] \
  D [lindex $differs 3] Y $other_engine]
set request [new_net ring_in_request]
new_cell ring_in_request_invert INVx1_ASAP7_75t_L [list A $response Y $request]
set foreign [new_net ring_in_foreign]
new_cell ring_in_foreign_mark AND2x2_ASAP7_75t_L [list A $other_engine B $request Y $foreign]
set marked [new_net ring_in_response_marked]
new_cell ring_in_response_mark OR2x2_ASAP7_75t_L [list A $response B $other_engine Y $marked]
foreach iterm $response_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  connect_pin $inst $pin $marked
}
puts "eco: [llength $response_loads] loads of the response bit moved behind the mark"

# Side registers, five stages of the engine field and the mark
# Scan flops hold the register's own value: each stage takes the previous stage's QN through an inverter.
set scan_neighbour [existing_inst {u_ring_node.ring_out_data[45]$_SDFF_PP1_}]
set scan_leaf [[pin_net $scan_neighbour SE] getName]
set scan_leaf_driver ""
foreach iterm [[$block findNet $scan_leaf] getITerms] {
  if {[$iterm isOutputSignal]} {
    set scan_leaf_driver [$iterm getInst]
  }
}
if {$scan_leaf_driver eq ""} {
  error "eco: the scan enable of [$scan_neighbour getName] has no driver"
}
# The side registers get a scan enable buffer of their own beside the leaf that serves the ring node, whose load
# they would otherwise double.
set scan_enable [new_net side_scan_enable]
new_cell side_scan_enable_buffer [[$scan_leaf_driver getMaster] getName] \
  [list A [pin_net $scan_leaf_driver A] Y $scan_enable]
set flop_cell [[$scan_neighbour getMaster] getName]
set flops {}
set previous [concat $field [list $foreign]]
for {set stage 0} {$stage < 5} {incr stage} {
  set outputs {}
  for {set bit 0} {$bit < 5} {incr bit} {
    if {$bit < 4} {
      set name "ring_engine\\\[[expr {4 * $stage + $bit}]\\\]\$_DFF_P_"
    } else {
      set name "ring_foreign\\\[$stage\\\]\$_DFF_P_"
    }
    set data [lindex $previous $bit]
    if {$stage > 0} {
      set net [new_net side_${stage}_${bit}_data]
      new_cell side_${stage}_${bit}_invert INVx1_ASAP7_75t_L [list A $data Y $net]
      set data $net
    }
    set output [new_net side_${stage}_${bit}_qn]
    set flop [new_cell $name $flop_cell [list D $data QN $output SE $scan_enable]]
    lappend flops $flop
    lappend outputs $output
  }
  set previous $outputs
}

# Outputs: the engine field and the restored response bit
foreach bit {0 1 2 3} {
  set net [new_net engine_field_out_$bit]
  new_cell side_out_${bit}_invert INVx1_ASAP7_75t_L [list A [lindex $previous $bit] Y $net]
  set port [new_port "ring_out_data\[[expr {48 + $bit}]\]" OUTPUT]
  new_cell ring_out_data_[expr {48 + $bit}]_buffer $port_cell [list A $net Y $port]
}
set out_buffer [port_buffer {ring_out_data[45]}]
set out_response [pin_net $out_buffer A]
set restored [new_net ring_out_response_restored]
new_cell ring_out_response_restore AND2x2_ASAP7_75t_L [list A $out_response B [lindex $previous 4] Y $restored]
connect_pin $out_buffer A $restored

# Top-of-book output register: the store's entry 2 when the read pointer is 3
# The released netlist chose its own value for that unreachable read, and the patched RTL selects entry 2, so each
# data register takes entry 2 in that case and the released value otherwise. The case is decoded as the RTL loads
# the register from the store: read pointer 3, entries held, and the register free or taken.
set anchored {}
proc tob_flop {name} {
  return [existing_inst "u_tob_tx.$name"]
}
set pointer_three [new_net tob_pointer_three]
new_cell tob_pointer_three_decode NOR2x1_ASAP7_75t_L [list A [pin_net [tob_flop {read_pointer[0]$_SDFFE_PP0P_}] QN] \
  B [pin_net [tob_flop {read_pointer[1]$_SDFFE_PP0P_}] QN] Y $pointer_three]
set store_held [new_net tob_store_held]
new_cell tob_store_held_decode NAND2x1_ASAP7_75t_L [list A [pin_net [tob_flop {count[0]$_SDFF_PP0_}] QN] \
  B [pin_net [tob_flop {count[1]$_SDFF_PP0_}] QN] Y $store_held]
set output_free [new_net tob_output_free]
new_cell tob_output_free_decode OR2x2_ASAP7_75t_L [list A [pin_net [tob_flop {out_valid$_SDFFE_PP0P_}] QN] \
  B [pin_net [port_buffer tob_tready] Y] Y $output_free]
set last_entry [new_net tob_last_entry]
new_cell tob_last_entry_decode AND3x1_ASAP7_75t_L [list A $pointer_three B $store_held C $output_free Y $last_entry]
set other_entry [new_net tob_other_entry]
new_cell tob_other_entry_invert INVx1_ASAP7_75t_L [list A $last_entry Y $other_entry]
for {set bit 0} {$bit < 107} {incr bit} {
  set register [tob_flop "out_data\[$bit\]\$_DFFE_PP_"]
  set entry [tob_flop "store\[[expr {214 + $bit}]\]\$_DFFE_PP_"]
  set released_data [pin_net $register D]
  set entry_data [new_net tob_entry_2_$bit]
  set invert [new_cell tob_entry_2_${bit}_invert INVx1_ASAP7_75t_L [list A [pin_net $entry QN] Y $entry_data]]
  set data [new_net tob_out_data_$bit]
  set select [new_cell tob_out_data_${bit}_select AO22x1_ASAP7_75t_L [list A1 $last_entry A2 $entry_data \
    B1 $other_entry B2 $released_data Y $data]]
  connect_pin $register D $data
  lappend anchored $invert $entry $select $register
}
puts "eco: top-of-book output register: 107 data inputs take entry 2 at read pointer 3"

# Splice the side registers into chain 13 ahead of the ring node's response register
set chain_in [pin_net $scan_neighbour SI]
foreach flop $flops {
  connect_pin $flop SI $chain_in
  set chain_in [pin_net $flop QN]
}
connect_pin $scan_neighbour SI $chain_in
puts "eco: [llength $flops] side registers spliced into chain 13 ahead of [$scan_neighbour getName]"

# Report the chains as the stitch did, chain 13 with the side registers, for the scan trace
set handle [open $::env(STITCH_LOG)]
set stitched 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^scan: chain (\d+) on (\w+), (\d+) flops, (.*)$} $line -> chain domain length ends]} {
    if {$chain == 13} {
      set length [expr {$length + [llength $flops]}]
    }
    puts "scan: chain $chain on $domain, $length flops, $ends"
    incr stitched
  }
}
close $handle
if {$stitched == 0} {
  error "eco: no chain in the stitch log $::env(STITCH_LOG)"
}

# Pins among the released ring pins, on free M5 tracks
# Each new pin goes midway between two released M5 pins of the south edge, the inputs at the west end of the span
# and the outputs at the east end, where the ring inputs and outputs stand.
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] == 0} {
        lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box getDY]]
      }
    }
  }
}
set south [lsort -integer -index 0 $south]
if {[llength $south] < 14} {
  error "eco: only [llength $south] M5 pins on the south edge"
}
set pin_width [lindex $south 0 1]
set pin_depth [lindex $south 0 2]
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]

# Midway between two pins, on the track nearest
proc between {left right} {
  return [expr {$left + round(($right - $left) / 2.0 / $::pitch) * $::pitch}]
}

set slot 0
foreach name {ring_in_engine_number[0] ring_in_engine_number[1] ring_in_engine_number[2] ring_in_engine_number[3] \
    ring_in_data[48] ring_in_data[49] ring_in_data[50] ring_in_data[51]} {
  set x [between [lindex $south $slot 0] [lindex $south [expr {$slot + 1}] 0]]
  place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns [expr {$pin_depth / 2}]]] \
    -pin_size [list [microns $pin_width] [microns $pin_depth]]
  incr slot
}
set slot [expr {[llength $south] - 5}]
foreach name {ring_out_data[48] ring_out_data[49] ring_out_data[50] ring_out_data[51]} {
  set x [between [lindex $south $slot 0] [lindex $south [expr {$slot + 1}] 0]]
  place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns [expr {$pin_depth / 2}]]] \
    -pin_size [list [microns $pin_width] [microns $pin_depth]]
  incr slot
}

# Seed each new cell at the centre of what it connects to, then legalise with the released cells locked
proc seed_cells {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
            continue
          }
          set box [$peer getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

proc legalise {{free {}}} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[info exists ::released([$inst getName])] && ![dict exists $free [$inst getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {60 20}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells tied to one register start on it
foreach {cell anchor} $anchored {
  set box [$anchor getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}
set floating {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend floating $inst
  }
}
seed_cells $floating 6
legalise

# Split the two entry-select nets, 107 loads each, into groups of 16 neighbours behind buffers
proc split_net {net cell size} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [$box xMin] [$box yMin]]
    }
  }
  set sinks [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
  set group 0
  set buffers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set branch [new_net [$net getName]_$group]
    set buffer [new_cell [$net getName]_buffer_$group $cell [list A $net Y $branch]]
    foreach sink [lrange $sinks $first [expr {$first + $size - 1}]] {
      set iterm [lindex $sink 0]
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $branch
    }
    lappend buffers $buffer
    incr group
  }
  return $buffers
}
set buffers [concat [split_net $last_entry BUFx4_ASAP7_75t_L 16] [split_net $other_entry BUFx4_ASAP7_75t_L 16]]
seed_cells $buffers 1
legalise

# Clock the side registers from a copy of the nearest leaf buffer of the ring clock tree
# A leaf of the released tree has no room for 25 more sinks within the clock slew limit, so the copy shares the
# leaf's input and its insertion delay.
set sum_x 0
set sum_y 0
foreach flop $flops {
  set box [$flop getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $flops]}]
set centre_y [expr {$sum_y / [llength $flops]}]
set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_ring_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf [$iterm getInst]
        set leaf_distance $distance
      }
    }
  }
}
if {$leaf eq ""} {
  error "eco: no leaf of the ring clock tree"
}
set side_clock [new_net ring_side_clock]
$side_clock setSigType CLOCK
set clock_buffer [new_cell ring_side_clock_buffer [[$leaf getMaster] getName] [list A [pin_net $leaf A] Y $side_clock]]
$clock_buffer setLocation $centre_x $centre_y
$clock_buffer setPlacementStatus PLACED
foreach flop $flops {
  connect_pin $flop CLK $side_clock
}
puts "eco: side registers clocked by a copy of [$leaf getName]"
legalise

# Time the patched design and repair hold on the new paths
# The ECO's own constraints add the engine number ports to release 1.0's.
read_sdc $::env(SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
puts [format "eco: patched design at setup %s ps (SS), hold %s ps (FF)" [corner_slack SS max] [corner_slack FF min]]
keep_port_buffers
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET)
puts "eco: [expr {[llength [get_cells *]] - $cells_before}] hold buffers inserted"
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists released([$inst getName])]} {
    lappend new_cells $inst
  }
}
legalise

# Route the touched nets again and keep the rest
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $new_cells] cells added, $rerouted nets to route again"
global_route -end_incremental
set drc_file $reports/eco_drc.rpt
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

# Fill, supplies and extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_checkpoint_files $::env(OUT)
set spef [file rootname $::env(OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# Repair setup on the extracted wires where the new cells left less than the target
# The new cells stand where the legaliser found room, up to 15 um from their registers, so some wires are long; the
# round resizes and buffers on the extracted design and routes the changed nets again, as the hold ECO stage does.
set setup_routed [corner_slack SS max]
puts [format "eco: routed at setup %s ps (SS), hold %s ps (FF)" $setup_routed [corner_slack FF min]]
if {$setup_routed < $::env(ECO_SETUP_TARGET)} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET)
  set free [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set free $name 1
      incr changed
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [[$iterm getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$iterm getNet] getWire]
        }
      }
    }
  }
  puts "eco: setup repair changed or added $changed cells"
  legalise $free
  global_route -end_incremental
  file delete $drc_file
  detailed_route -output_drc $drc_file -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
  set violations 0
  set handle [open $drc_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $handle
  puts "eco: setup round route: $violations violations"
  if {$violations > 0} {
    write_db $::env(OUT)_failed.odb
    error "the setup round left $violations violations, kept in $::env(OUT)_failed.odb"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_checkpoint_files $::env(OUT)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# Report the design as it leaves the ECO
report_clock_latency -scene SS -digits 1 > $reports/eco_latency.rpt
report_clock_latency -scene FF -digits 1 >> $reports/eco_latency.rpt
report_checks -scene SS -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_hold.rpt
report_checks -scene SS -path_delay max -through [get_nets ring_in_foreign] -format full_clock_expanded -digits 1 \
  > $reports/eco_ring_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
stage_summary $reports/eco_summary.rpt
check_port_spread $reports/eco_port_spread.rpt $::env(PORT_SPREAD_LIMIT)
puts [format "eco: setup %s ps (SS), hold %s ps (FF)" [corner_slack SS max] [corner_slack FF min]]
