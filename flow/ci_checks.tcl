# Checks on the globally placed partition

source [file dirname [info script]]/load.tcl
read_db $::env(IN).odb

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the constraints and catch any that match nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|does nothing} $sdc_log]
if {$unmatched > 0} {
  fail "$unmatched constraints in $::env(SDC) match nothing"
} else {
  puts "pass: every constraint in $::env(SDC) matches"
}

# Find endpoints without a constraint
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> count] && $count > 0} {
  fail "$count unconstrained endpoints"
} else {
  puts "pass: no unconstrained endpoint"
}

# Hold every macro inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# Every supply pin must sit on its supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not on a supply net"
} else {
  puts "pass: every supply pin is connected"
}

# Every supply net must form one grid that reaches the macros; cells are not legal yet
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net: $message"
  } else {
    puts "pass: $net grid is connected"
  }
}

# Count the grid's vias onto each macro's supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set unjoined 0
  foreach inst $macros {
    set pin_boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne [$net getSigType]} { continue }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pin_boxes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1]]
    set joined 0
    foreach pin $pin_boxes {
      set rect [odb::Rect [lindex $pin 1] [lindex $pin 2] [lindex $pin 3] [lindex $pin 4]]
      $transform apply $rect
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
          incr joined
          break
        }
      }
      if {$joined > 0} { break }
    }
    if {$joined == 0} {
      fail "macro [$inst getName] has no grid via on its $net_name pins"
      incr unjoined
    }
  }
  if {$unjoined == 0} {
    puts "pass: every macro's $net_name pins carry grid vias"
  }
}

if {$failures > 0} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks: all passed"
