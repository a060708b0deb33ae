# Flat timing across the hierarchy

set corner $::env(LIB_CORNER)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
set reports $::env(REPORTS)
file mkdir $reports

# Read both levels' final netlists and link the engine
read_verilog $::env(PART_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design obe_engine

# Take the built trees and each level's extracted wires, the partition's once for each copy
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(ENGINE_SPEF)
set copies [lsort [lmap cell [get_cells -filter "ref_name == obe_partition" *] { get_full_name $cell }]]
if {[llength $copies] != 4} {
  error "flat timing: expected four partitions, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}

# Classify an end point by level
proc level_of {name} {
  if {[regexp {^(u_partition_[0-9])/} $name -> copy]} {
    return $copy
  }
  return top
}

# Worst slack of each kind of path
proc worst_by_kind {side count} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    # The top's port budgets count from the mean clock arrival at the top's registers, which a flat netlist moves to
    # the mean over both levels, so the top's port paths are left to the engine's own sign-off.
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
      continue
    }
    set from [level_of [get_full_name [get_property $path startpoint]]]
    set to [level_of [get_full_name [get_property $path endpoint]]]
    if {$from eq "top" && $to eq "top"} {
      set kind top
    } elseif {$from eq $to} {
      set kind inside
    } else {
      set kind across
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  return $worst
}

# Report setup and hold at this corner
set side_names {max setup min hold}
set failures {}
set summary [open $reports/flat_$corner.rpt w]
foreach {side name} $side_names {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${corner}_$name.rpt
  set worst [worst_by_kind $side 20000]
  set worst_of($name) $worst
  foreach kind {inside across top} {
    if {[dict exists $worst $kind]} {
      set line [format "flat %s %s %-6s worst %7.1f ps" $corner $name $kind [dict get $worst $kind]]
    } else {
      set line [format "flat %s %s %-6s no path" $corner $name $kind]
    }
    puts $line
    puts $summary $line
  }
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  puts $summary [format "flat %s %s tns %.1f ps" $corner $name $tns]
}

# Time each level's worst sign-off end points again, flat
# SIGNOFF_REPORTS pairs a level with its sign-off report of this corner's check; a partition's end point is taken in
# each copy, and the worst copy counts.
set report_side [expr {$corner eq "FF" ? "min" : "max"}]
set report_name [expr {$corner eq "FF" ? "hold" : "setup"}]
set escape [list "\[" "\\\[" "\]" "\\\]"]
foreach {level report} $::env(SIGNOFF_REPORTS) {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set ends {}
  set end ""
  set port_path 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: } $line]} {
      set port_path 0
    }
    if {[regexp {\((input|output) port} $line]} {
      set port_path 1
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set end $name
    } elseif {$end ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      # Port paths count from a level's own mean clock arrival, which flat timing does not keep
      if {![regexp {^u_partition_[0-9]+$} $end] && !$port_path} {
        lappend ends [list $end [expr {$slack * 1000.0}]]
      }
      set end ""
      set port_path 0
    }
  }
  if {![llength $ends]} {
    error "flat timing: no end point in $report"
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 4]
  foreach entry $ends {
    lassign $entry end signoff_slack
    set prefixes [expr {$level eq "obe_partition" ? [lmap copy $copies { string cat $copy / }] : [list ""]}]
    set worst ""
    foreach prefix $prefixes {
      set pins {}
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet $prefix[string map $escape $end]] -filter "direction == input"] {
        if {![regexp {/(CLK|clk)$} [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      if {![llength $pins] && $prefix eq ""} {
        set pins [get_ports -quiet [string map $escape $end]]
      }
      foreach pin $pins {
        set paths [find_timing_paths -path_delay $report_side -to $pin -group_path_count 1]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $prefix]
          }
        }
      }
    }
    if {$worst eq ""} {
      error "flat timing: end point $end of $level not found"
    }
    set apart [expr {[lindex $worst 0] - $signoff_slack}]
    set line [format "flat %s %s same end %s %s: sign-off %.1f ps, flat %.1f ps%s, %+.1f ps" $corner $report_name $level $end \
      $signoff_slack [lindex $worst 0] [expr {[lindex $worst 1] eq "" ? "" : " in [string trimright [lindex $worst 1] /]"}] \
      $apart]
    puts $line
    puts $summary $line
    set tolerance $::env(SAME_END_PS_$level)
    if {abs($apart) > $tolerance} {
      lappend failures [format "%s %s of %s is %+.1f ps from its sign-off, more than %s ps" $report_name $end $level $apart $tolerance]
    }
  }
}
close $summary

# Fail on a negative slack or an end point far from its sign-off
foreach {side name} $side_names {
  foreach {kind slack} $worst_of($name) {
    if {$slack < 0} {
      lappend failures [format "%s %s %s slack is %.1f ps" $corner $name $kind $slack]
    }
  }
}
foreach failure $failures {
  puts "FAIL: flat $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flat timing at $corner: no negative slack, every end point within its tolerance"
