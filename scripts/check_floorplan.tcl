# Floorplan and scan check

set level $::env(LEVEL)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "pass: $message"
}

# Load one layout
proc load_def {def} {
  if {![file exists $def]} {
    puts "FAIL: $def is missing"
    exit 1
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
  }
  read_def $def
  return [ord::get_db_block]
}
# Driver, clock root and synchroniser stage of a scan flop
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_root {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc first_stage {inst} {
  if {[regexp {sync.*stage1} [plain [$inst getName]]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    return [string match *sync* [plain [$inst getName]]]
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} { return 0 }
  return [expr {[clock_root [[[$driver getInst] findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
}

# Loads and output ports of a net, looking through buffers and inverters
proc through_buffers {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  for {set step 0} {$step < [llength $queue] && $step < 4096} {incr step} {
    set current [lindex $queue $step]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc has_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  return 0
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}
proc find_inst {cell pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp $pattern [plain [$inst getName]]]} {
      return $inst
    }
  }
  fail "no $cell instance matches $pattern"
  return ""
}

# Utilisation, held to its target at the floorplan
set stage $::env(STAGE)
set block [load_def $::env(DEF)]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { continue }
  if {[$master getName] eq "obe_partition"} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  set used [expr {$used + $area}]
}
set utilisation [expr {100.0 * $used / ($core_area - $partition_area)}]
if {$level eq "obe_partition" && $stage eq "floorplan"} {
  set target $::env(PART_UTILISATION)
  if {abs($utilisation - $target) > 1.0} {
    fail [format "utilisation %.2f%% is not within 1 point of %s%%" $utilisation $target]
  } else {
    pass [format "utilisation %.2f%% at the floorplan" $utilisation]
  }
} else {
  puts [format "note: utilisation %.2f%% at the %s stage" $utilisation $stage]
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Macro orientations and places
proc expect_orient {inst orient} {
  if {$inst eq ""} { return }
  if {[$inst getOrient] ne $orient} {
    fail "[plain [$inst getName]] has orientation [$inst getOrient], not $orient"
  } else {
    pass "[plain [$inst getName]] in $orient"
  }
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {$level eq "obe_partition"} {
  if {abs($height / $width - $::env(PART_ASPECT)) > 0.03} {
    fail [format "outline %.2f x %.2f um is not %s:1" $width $height $::env(PART_ASPECT)]
  } else {
    pass [format "outline %.2f x %.2f um" $width $height]
  }
  set row_count [expr {int(round($height / 0.27))}]
  if {$row_count % 2 != 0} {
    fail "the outline holds $row_count rows, an odd count"
  }
  foreach {index orient} {0 MY 1 MY 2 R0 3 R0} {
    expect_orient [find_inst fakeram_256x128 "bank\\D*$index"] $orient
  }
  expect_orient [find_inst fakeram_256x64 header] MY

  # Banks along the far end, the header between them and the ports
  set lowest_bank $height
  foreach index {0 1 2 3} {
    lassign [box_of [find_inst fakeram_256x128 "bank\\D*$index"]] x0 y0 x1 y1
    if {$height - $y1 > 1.0} {
      fail "u_bank_$index stands [format %.2f [expr {$height - $y1}]] um from the far end"
    }
    set lowest_bank [expr {min($lowest_bank, $y0)}]
  }
  lassign [box_of [find_inst fakeram_256x64 header]] x0 y0 x1 y1
  if {$y1 >= $lowest_bank || $y0 <= 0} {
    fail "the header SRAM is not between the banks and the ports"
  }

  # Keep-outs: no row and no cell inside a macro's halo or pin channel
  set halo_x $::env(PART_BANK_HALO_X)
  set halo_y $::env(PART_BANK_HALO_Y)
  set intruders 0
  set loose 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    lassign [box_of $macro] x0 y0 x1 y1
    set kx0 [expr {$x0 - $halo_x + 0.01}]
    set kx1 [expr {$x1 + $halo_x - 0.01}]
    set ky0 [expr {$y0 - $halo_y + 0.01}]
    set ky1 [expr {$y1 + $halo_y - 0.01}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[um [$box xMin]] < $kx1 && [um [$box xMax]] > $kx0 && [um [$box yMin]] < $ky1 && [um [$box yMax]] > $ky0} {
        incr intruders
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
      lassign [box_of $inst] cx0 cy0 cx1 cy1
      set cx [expr {($cx0 + $cx1) / 2}]
      set cy [expr {($cy0 + $cy1) / 2}]
      if {$cx > $kx0 && $cx < $kx1 && $cy > $ky0 && $cy < $ky1} {
        if {$stage eq "global"} {
          incr loose
        } else {
          incr intruders
        }
      }
    }
  }
  if {$loose > 0} {
    puts "note: $loose cells of global placement lie in the keep-outs until legalisation"
  }
  if {$intruders > 0} {
    fail "$intruders rows or cells inside the macro keep-outs"
  } else {
    pass "macro keep-outs of $halo_x um across and $halo_y um along are clear"
  }

  # Ports: every one on the east edge, within the span nearest the centre line
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMax] != [$die xMax] || [um [$box yMax]] > $::env(PART_PORT_SPAN)} {
        incr wrong
        if {$wrong <= 5} {
          puts [format "  %s at %.2f %.2f is off the east edge span" [$bterm getName] [um [$box xMin]] [um [$box yMin]]]
        }
      }
    }
  }
  if {$wrong > 0} {
    fail "$wrong ports off the east edge or outside its $::env(PART_PORT_SPAN) um span"
  } else {
    pass "every port on the east edge within $::env(PART_PORT_SPAN) um"
  }
  set top_layer $::env(PART_TOP_LAYER)
  set supply_layer M6
} else {
  foreach {index orient} {0 R0 1 MY 2 MX 3 R180} {
    expect_orient [find_inst obe_partition "partition\\D*$index"] $orient
  }
  lassign [box_of [find_inst obe_partition {partition\D*0}]] x0 y0 x1 y1
  lassign [box_of [find_inst obe_partition {partition\D*2}]] a0 b0 a1 b1
  set channel [expr {$y0 - $b1}]
  set core_west [um [[$block getCoreArea] xMin]]
  if {$channel > 12.0 || $x0 - $core_west > 0.01 || $a0 - $core_west > 0.01} {
    fail [format "the west channel is %.2f um wide, or a partition stands off the west edge" $channel]
  } else {
    pass [format "channel %.2f um between u_partition_0 and u_partition_2" $channel]
  }
  set spine_low $x1
  set spine_high [lindex [box_of [find_inst obe_partition {partition\D*1}]] 0]
  set centre [expr {($spine_low + $spine_high) / 2}]
  foreach index {0 1} {
    set inst [find_inst fakeram_256x128 "tob\\D*$index"]
    lassign [box_of $inst] m0 n0 m1 n1
    set facing [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    set side [expr {($m0 + $m1) / 2 < $centre ? "west" : "east"}]
    if {[$inst getOrient] ni {R0 MY MX R180} || $facing eq $side || $m0 < $spine_low || $m1 > $spine_high} {
      fail "u_tob_sram_$index is not upright in the spine with pins facing its centre"
    } else {
      pass "u_tob_sram_$index upright in the spine, pins facing $facing"
    }
  }

  # Ports on their edges and stretches
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match feed_* $name]} {
      set ok [expr {$x < 0.5 && $y > $b1 && $y < $y0}]
    } elseif {[string match tob_* $name]} {
      set ok [expr {$x > $width - 0.5 && $y > $b1 && $y < $y0}]
    } else {
      set ok [expr {$y < 0.5 && $x > $spine_low && $x < $spine_high}]
    }
    if {!$ok} {
      incr wrong
      puts [format "  %s at %.2f %.2f is off its edge" $name $x $y]
    }
  }
  if {$wrong > 0} {
    fail "$wrong ports off their edges"
  } else {
    pass "feed on the west channel mouth, top of book on the east one, the rest south at the spine"
  }
  # Partition pins on the top's M4 tracks in every orientation
  set off_track 0
  foreach index {0 1 2 3} {
    set inst [find_inst obe_partition "partition\\D*$index"]
    set box [$inst getBBox]
    set master_height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M4"} { continue }
          set local [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {[$inst getOrient] in {MX R180}} {
            set local [expr {$master_height - $local}]
          }
          set step [expr {([um [expr {[$box yMin] + $local}]] - 0.012) / 0.048}]
          if {abs($step - round($step)) > 0.001} { incr off_track }
        }
      }
    }
  }
  if {$off_track > 0} {
    fail "$off_track partition pins off the M4 tracks"
  } else {
    pass "every partition pin on an M4 track"
  }

  # Partition chains wired to their own engine scan ports
  set miswired 0
  foreach partition {0 1 2 3} {
    set inst [find_inst obe_partition "partition\\D*$partition"]
    foreach bit {0 1 2} {
      set port [expr {3 * $partition + $bit}]
      set input [[$inst findITerm "scan_in\[$bit\]"] getNet]
      set loads [lindex [through_buffers [[$block findBTerm "scan_in\[$port\]"] getNet]] 0]
      if {[$inst findITerm "scan_in\[$bit\]"] ni $loads} {
        incr miswired
        puts "  scan_in\[$port\] does not reach u_partition_$partition/scan_in\[$bit\]"
      }
      set output [[$inst findITerm "scan_out\[$bit\]"] getNet]
      if {$output eq "NULL" || "scan_out\[$port\]" ni [lindex [through_buffers $output] 1]} {
        incr miswired
        puts "  u_partition_$partition/scan_out\[$bit\] does not reach scan_out\[$port\]"
      }
    }
  }
  if {$miswired > 0} {
    fail "$miswired partition scan pins are not wired to their engine scan ports"
  } else {
    pass "partition chains wired to engine scan ports 3p to 3p+2"
  }
  set top_layer $::env(ENGINE_TOP_LAYER)
  set supply_layer M9
}

# Routing layers: signals up to the top layer, supply pins on their strap layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
set supply_on_straps 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] eq $supply_layer} { incr supply_on_straps }
        if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]} { incr high }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high }
  }
}
if {$high > 0 || $supply_on_straps == 0} {
  fail "$high pins or wires above $top_layer, or no supply pin on $supply_layer"
} else {
  pass "signals up to $top_layer, supply pins on $supply_layer straps"
}

# Scan chains exist only once the flops are placed
if {$stage ne "floorplan"} {
  # Scan chains: follow each from its input port and hold it to one clock domain
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
  }
  set chained 0
  foreach {ports domain} $::env(SCAN_CHAINS) {
    foreach index $ports {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set chain {}
      while {$net ne "NULL"} {
        set reached [through_buffers $net]
        set next ""
        foreach iterm [lindex $reached 0] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
            break
          }
        }
        if {$next eq "" || [llength $chain] > 100000} { break }
        lappend chain $next
        set net [[$next findITerm QN] getNet]
      }
      set domains {}
      foreach inst $chain {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ni $domains} { lappend domains $root }
      }
      set reaches_out [expr {$net ne "NULL" && "scan_out\[$index\]" in [lindex [through_buffers $net] 1]}]
      if {[llength $chain] == 0 || $domains ne [list $domain] || !$reaches_out} {
        fail "chain $index: [llength $chain] flops on {$domains}, reaches scan_out\[$index\]: $reaches_out"
      } elseif {[first_stage [lindex $chain 0]] || [first_stage [lindex $chain end]]} {
        fail "chain $index starts or ends on a synchroniser's first stage"
      } else {
        pass "chain $index: [llength $chain] flops on $domain"
      }
      incr chained [llength $chain]
    }
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
  } else {
    pass "all $scan_flops scan flops are on a chain"
  }

  # Every port but the clocks and unread inputs meets buffers alone
  set unbuffered 0
  set unread 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} { continue }
    set net [$bterm getNet]
    set cells {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend cells [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $cells] == 0 && [$bterm getIoType] eq "INPUT"} {
      incr unread
      continue
    }
    if {[llength $cells] == 0 || [llength [lsearch -all -inline -not -regexp $cells {^(BUF|HB)}]] > 0} {
      incr unbuffered
      if {$unbuffered <= 5} { puts "  [$bterm getName] meets $cells" }
    }
  }
  if {$unbuffered > 0} {
    fail "$unbuffered ports without a buffer of their own"
  } else {
    pass "every port but the clocks has a buffer ($unread inputs are not read)"
  }

  # scan_en must reach its loads through a buffer tree
  set direct 0
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct > 0} {
    fail "scan_en drives $direct loads other than its tree buffers"
  } else {
    pass "scan_en drives a buffer tree"
  }

}

if {$failures > 0} {
  puts "check_floorplan: $level, $failures failed"
  exit 1
}
puts "check_floorplan: $level, all passed"
