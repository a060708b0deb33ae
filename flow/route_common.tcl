# Two-corner session and stage reports

# Read the slow and fast corners ahead of the shared settings
# load.tcl reads the libraries of one corner, so it is handed an empty list to avoid a second, cornerless read.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set ::env(LIB_CORNER) NONE
set ::env(LIBS_NONE) {}
source [file dirname [info script]]/load.tcl
set ::flow_dir [file dirname [info script]]

# Extract a routed DEF as the sign-off does and read the wires at both corners
proc read_extracted {def spef} {
  set log [file rootname $spef]_extract.log
  if {[catch {exec env DEF=$def SPEF=$spef $::env(OPENROAD_EXE) -no_splash -no_init -exit \
      -threads $::env(THREADS) $::flow_dir/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# Keep the buffer at every port
# Repair would otherwise take out a port buffer that only slows a path, such as the one on test_mode.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers: $kept more kept from repair"
}

# Clock gates on the path from a pin back to the clock port, nearest first
proc upstream_gates {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return $gates
}

# Check that every SRAM clock pin is behind the root gate alone
proc check_sram_clocks {root_gate} {
  set wrong 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set gates [upstream_gates [$inst findITerm clk]]
      if {$gates ne [list $root_gate]} {
        puts "sram clock: [$inst getName] is behind {$gates}, not $root_gate alone"
        incr wrong
      }
    }
  }
  if {$wrong} {
    error "$wrong SRAM clock pins are not behind the root gate alone"
  }
}

# Worst slack of one corner, in ps, from the end-point report
proc corner_slack {corner side} {
  with_output_to_variable text {
    report_checks -scene $corner -path_delay $side -group_path_count 1 -format end -digits 3
  }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Clock arrival of a register clock pin, midway between early and late, at one corner
proc pin_latency {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins whose data comes from or goes to a port, by clock
# The scan controls are left out, because functional timing holds them constant.
proc port_registers {} {
  set found [dict create]
  set skip {clk ring_clk scan_en test_mode}
  set ends {}
  foreach port [get_ports -quiet *] {
    if {[get_full_name $port] in $skip} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_property $pin is_port]} {
          continue
        }
        lappend ends [get_full_name [get_property $pin instance]]
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only] {
        if {![get_property $pin is_port]} {
          lappend ends [get_full_name [get_property $pin instance]]
        }
      }
    }
  }
  foreach name [lsort -unique $ends] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock"] {
      foreach clock [get_property $pin clocks] {
        dict lappend found [get_full_name $clock] $pin
      }
    }
  }
  return $found
}

# Spread of the port registers around the mean arrival of all registers of their clock
# Macros and clock gates are no sinks of the tree and stay out of the mean. Returns the worst spread in ps and
# writes one line per clock and corner.
proc port_spread {file} {
  set report [open $file w]
  set worst 0.0
  dict for {clock pins} [port_registers] {
    set sinks {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend sinks $pin
    }
    foreach corner {SS FF} {
      set sum 0.0
      set count 0
      foreach pin $sinks {
        set latency [pin_latency $pin $clock $corner]
        if {$latency ne ""} {
          set sum [expr {$sum + $latency}]
          incr count
        }
      }
      if {$count == 0} {
        error "port_spread: no register of $clock has a clock arrival at $corner"
      }
      set mean [expr {$sum / $count}]
      set spread 0.0
      set far ""
      foreach pin $pins {
        set latency [pin_latency $pin $clock $corner]
        if {$latency eq ""} {
          error "port_spread: [get_full_name $pin] has no arrival of $clock at $corner"
        }
        set off [expr {abs($latency - $mean)}]
        puts $report [format "pin %-8s %-3s %-60s %8.1f ps %+7.1f ps" $clock $corner [get_full_name $pin] $latency [expr {$latency - $mean}]]
        if {$off > $spread} {
          set spread $off
          set far [get_full_name $pin]
        }
      }
      puts $report [format "clock %-8s %-3s mean %7.1f ps over %d registers, %d port registers, spread %5.1f ps at %s" \
        $clock $corner $mean $count [llength $pins] $spread $far]
      puts [format "port spread: %-8s %-3s mean %7.1f ps, spread %5.1f ps at %s" $clock $corner $mean $spread $far]
      set worst [expr {max($worst, $spread)}]
    }
  }
  close $report
  return $worst
}

# Fail when a port register is further from the mean than the limit
proc check_port_spread {file limit} {
  set worst [port_spread $file]
  if {$worst > $limit} {
    puts [format "FAIL: port registers spread %.1f ps from the mean arrival, over %.1f ps" $worst $limit]
    return 0
  }
  puts [format "PASS: port registers within %.1f ps of the mean arrival (limit %.1f ps)" $worst $limit]
  return 1
}

# Slack, clock, area and threshold figures of a stage
proc stage_summary {file} {
  set summary [open $file w]
  puts $summary [format "setup wns SS %s ps" [corner_slack SS max]]
  puts $summary [format "setup wns FF %s ps" [corner_slack FF max]]
  puts $summary [format "hold wns SS %s ps" [corner_slack SS min]]
  puts $summary [format "hold wns FF %s ps" [corner_slack FF min]]
  puts $summary [format "setup tns %.1f ps" [sta::total_negative_slack_cmd max]]
  puts $summary [format "hold tns %.1f ps" [sta::total_negative_slack_cmd min]]
  with_output_to_variable area { report_design_area }
  puts $summary [string trim $area]
  set counts [dict create]
  set total 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      continue
    }
    if {[is_spare $inst]} {
      incr spares
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  puts $summary "cells $total"
  foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $summary [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts $summary [format "spare cells %d, %.2f%% of the logic" $spares [expr {100.0 * $spares / max($total, 1)}]]
  close $summary
  puts [exec cat $file]
}
