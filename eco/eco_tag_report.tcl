# Engine tag paths, nets and clock leaves of the ECO

source flow/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(IN).spef
}
set block [ord::get_db_block]
set change $::env(CHANGE)

# Collect the tag's cells and nets from the change file
set spares {}
set ports {}
set handle [open $change]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[lindex $words 0] eq "connect"} {
    lappend spares [lindex [split [lindex $words 1] /] 0]
  }
}
close $handle
set spares [lsort -unique $spares]

# Length and layers of a routed net
proc net_route {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "tag: no routed net $name"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layers {}
  # Decoder codes 0 to 3 start a path on a layer, 6 and 7 are vias and 12 ends the wire
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3 || $op == 6 || $op == 7} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [list [format %.1f [expr {[[$net getWire] getLength] / 1000.0}]] [join [lsort -unique $layers] ,]]
}

# Report each spare's nets, the clock at its flop, and the tag paths
puts "tag: grade period $::env(CORE_PERIOD) ps"
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "tag: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_tie_net [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [net_route [$net getName]] length layers
    puts [format "tag: %-18s %-4s net %-26s %7s um on %s" $name [[$iterm getMTerm] getName] [$net getName] $length $layers]
  }
}

# Slew at every input pin on the spares' nets, which includes the untimed data pins of the flops
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie_net [$net getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        puts [format "tag: slew at %s %.1f ps (SS)" [get_full_name $pin] [get_property $pin slew_max]]
      }
    }
  }
}

# Paths into every used flop: the port into the ring-clock flops, and the ring-to-core bound into the tag flops
foreach name $spares {
  if {![string match *_flop $name]} {
    continue
  }
  foreach {corner side} {SS max FF min} {
    with_output_to_variable text {
      report_checks -scene $corner -path_delay $side -to [get_pins $name/D] -digits 1
    }
    puts $text
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      regexp {Startpoint: (\S+)} $text -> start
      puts "tag: $name/D $corner $side slack $slack ps from $start"
    } elseif {$side eq "min" && [regexp {No paths found} $text]} {
      puts "tag: $name/D $corner $side no hold check (clocks asynchronous)"
    } else {
      error "tag: no $side path to $name/D at $corner"
    }
  }
}

# Tag paths to the top-of-book port, setup at SS and hold at FF
foreach bit {107 108 109 110} {
  set port [get_ports "tob_tdata\[$bit\]"]
  foreach {corner side} {SS max FF min} {
    with_output_to_variable text {
      report_checks -scene $corner -path_delay $side -to $port -fields {slew cap} -digits 1
    }
    puts $text
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
        && [regexp {([0-9.]+)\s+[0-9.]+\s+clock network delay} $text -> launch]} {
      puts "tag: tob_tdata\[$bit\] $corner $side slack $slack ps, clock at the flop $launch ps"
    } else {
      error "tag: no $side path to tob_tdata\[$bit\] at $corner"
    }
  }
}

# Count the slew, capacitance and fanout violations of the whole level
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $text
set violations [regexp -all -line {\(VIOLATED\)} $text]
puts "tag: electrical violations in the level: $violations"
