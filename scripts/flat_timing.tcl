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

# Find the four partitions
set copies [lsort [lmap cell [get_cells -filter "ref_name == obe_partition" *] { get_full_name $cell }]]
if {[llength $copies] != 4} {
  error "flat timing: expected four partitions, found [llength $copies]"
}

# Classify an object by level
proc level_of {name} {
  if {[regexp {^(u_partition_[0-9])/} $name -> copy]} {
    return $copy
  }
  return top
}

# Read each level's extracted wires, the partition's once for each copy
read_spef $::env(ENGINE_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}

# Read the constraints on the built trees
# Narrow all_registers to the top's own registers while the SDC is read. The engine's sign-off times the partitions
# and SRAMs by their Liberty, so at_mean_arrival ranks only the top's registers for the port budgets' reference, and
# flat it would otherwise rank the partitions' registers too and take one of them.
if {[info procs ::sta::all_registers] eq ""} {
  error "flat timing: the timer has no all_registers of its own, so the port budgets' reference can't be narrowed to the top"
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set cell [expr {[sta::object_type $object] eq "Pin" ? [$object instance] : $object}]
    if {[level_of [get_full_name $cell]] ne "top" || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend kept $object
  }
  return $kept
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

# Take the partition's derates on library cells
# The top's constraints derate only the top-of-book SRAMs for their typical views, and the partition's SRAMs have
# typical views alone as well, so flat they keep the 10% that the partition's constraints give them.
set handle [open $::env(PART_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    eval $line
  }
}
close $handle

# Read the top's wires again after the SDC's port loads
read_spef $::env(ENGINE_SPEF)

# Read the engine's sign-off references and port path slacks
# Take the top's port paths from the sign-off's table (sta.tsv), which gives every end point its worst slack and start
# in each group of paths. The sign-off's report keeps five paths a group, and in the engine's report the clk group
# holds only scan inputs into the partitions.
lassign $::env(SIGNOFF_SLACKS) top_level table
set signoff_references [dict create]
set port_ends [dict create setup {} hold {}]
set handle [open $table]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    reference {
      dict set signoff_references [lindex $fields 1] [lindex $fields 2]
    }
    slack {
      lassign $fields - side type - slack end start
      if {$type ni {setup hold "output setup" "output hold"}} {
        continue
      }
      if {[regexp {^u_partition_[0-9]+/} $end] || [regexp {^u_partition_[0-9]+/} $start]} {
        continue
      }
      if {[string first / $end] >= 0 && [string first / $start] >= 0} {
        continue
      }
      dict lappend port_ends [expr {$side eq "min" ? "hold" : "setup"}] [list $end [expr {$slack * 1000.0}] $start]
    }
  }
}
close $handle
if {![dict size $signoff_references] || ![llength [dict get $port_ends setup]] || ![llength [dict get $port_ends hold]]} {
  error "flat timing: no reference register or no port path in $table"
}

# Compare each clock's reference register with the engine's sign-off
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "flat timing: the SDC took no reference register for its port budgets"
}
set reference_lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[level_of $pin] ne "top"} {
    error "flat timing: the port budgets of $clock count from $pin, which is not a register of the top"
  }
  set signoff_pin [expr {[dict exists $signoff_references $clock] ? [dict get $signoff_references $clock] : "none"}]
  set verdict [expr {$signoff_pin eq $pin ? "the sign-off's" : "sign-off $signoff_pin"}]
  set line [format "flat %s reference %s %s (%s)" $corner $clock $pin $verdict]
  puts $line
  lappend reference_lines $line
}

# Sort a path by where it starts and ends
proc kind_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  set from [level_of [get_full_name $start]]
  set to [level_of [get_full_name $end]]
  if {$from eq "top" && $to eq "top"} {
    return top
  } elseif {$from eq $to} {
    return inside
  }
  return across
}

# Worst slack of each kind of path
proc worst_by_kind {side count} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set kind [kind_of $path]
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
foreach line $reference_lines {
  puts $summary $line
}
foreach {side name} $side_names {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${corner}_$name.rpt
  set worst [worst_by_kind $side 20000]
  set worst_of($name) $worst
  foreach kind {inside across top port} {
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

# Read a sign-off report's end points as {end slack_ps port start}
proc report_ends {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set ends {}
  set end ""
  set port 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set port 0
    }
    if {[regexp {\((input|output) port} $line]} {
      set port 1
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set end $name
    } elseif {$end ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend ends [list $end [expr {$slack * 1000.0}] $port $start]
      set end ""
      set port 0
    }
  }
  return $ends
}

# Worst flat slack of a level's end point, as {slack copy}, over each copy of a partition
# Count only paths from the sign-off path's start, an input port or a register of the level, because the table and the
# report give an end point once for each group, and a register that ends a crossing, for one, also ends paths of its
# own clock. A start at a partition's pin continues inside it flat, so such a path counts from every start.
proc flat_slack {level end side copies {start ""}} {
  set escape [list "\[" "\\\[" "\]" "\\\]"]
  set prefixes [expr {$level eq "obe_partition" ? [lmap copy $copies { string cat $copy / }] : [list ""]}]
  set worst ""
  foreach prefix $prefixes {
    set from {}
    if {$start ne "" && [string first / $start] < 0 && ![regexp {^u_partition_[0-9]+$} $start]} {
      if {[llength [get_ports -quiet $start]] && $prefix eq ""} {
        set from [list -from [get_ports $start]]
      } elseif {[llength [get_cells -quiet $prefix[string map $escape $start]]]} {
        set from [list -from [get_cells $prefix[string map $escape $start]]]
      } else {
        error "flat timing: start point $start of $level not found"
      }
    }
    set name $prefix[string map $escape $end]
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == input"] {
        if {![regexp {/(CLK|clk)$} [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
    # A bus port matches by its bit, unescaped
    if {![llength $pins] && $prefix eq ""} {
      set pins [get_ports -quiet $end]
    }
    foreach pin $pins {
      foreach path [find_timing_paths -path_delay $side {*}$from -to $pin -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [string trimright $prefix /]]
        }
      }
    }
  }
  if {$worst eq ""} {
    error "flat timing: end point $end of $level not found"
  }
  return $worst
}

# Compare an end point with its sign-off slack
proc compare {check what level end signoff_slack worst} {
  global corner summary failures
  lassign $worst slack copy
  set apart [expr {$slack - $signoff_slack}]
  set line [format "flat %s %s same %s %s %s: sign-off %.1f ps, flat %.1f ps%s, %+.1f ps" $corner $check $what $level \
    $end $signoff_slack $slack [expr {$copy eq "" ? "" : " in $copy"}] $apart]
  set tolerance $::env(SAME_END_PS_$level)
  if {abs($apart) > $tolerance} {
    lappend failures [format "%s %s %s of %s is %+.1f ps from its sign-off, more than %s ps" $check $what $end $level \
      $apart $tolerance]
  }
  return [list $apart $line]
}

# Time each level's worst sign-off register end points again, flat
# SIGNOFF_REPORTS gives a level, a check and its sign-off report of this corner. A partition's end point is taken in
# each copy, and the worst copy counts. Ends at a partition's pin in the engine's report continue inside it flat, and
# a partition's port paths have its own budgets where flat timing has the top's real drivers and loads, so neither is
# compared here, nor the top's port paths, which follow from the table.
foreach {level check report} $::env(SIGNOFF_REPORTS) {
  set side [expr {$check eq "hold" ? "min" : "max"}]
  set registers {}
  foreach entry [report_ends $report] {
    lassign $entry end slack port
    if {!$port && ![regexp {^u_partition_[0-9]+$} $end]} {
      lappend registers $entry
    }
  }
  if {![llength $registers]} {
    error "flat timing: no register end point in $report"
  }
  foreach entry [lrange [lsort -real -index 1 $registers] 0 4] {
    lassign $entry end signoff_slack port start
    set line [lindex [compare $check end $level $end $signoff_slack [flat_slack $level $end $side $copies $start]] 1]
    puts $line
    puts $summary $line
  }
}

# Time every port path of the top again, flat
# Paths through a partition's pin are left out, since flat they start or end inside it.
foreach check {setup hold} {
  set side [expr {$check eq "hold" ? "min" : "max"}]
  set ends [lsort -real -index 1 [dict get $port_ends $check]]
  set largest ""
  set count 0
  foreach entry $ends {
    lassign $entry end signoff_slack start
    lassign [compare $check "port path" $top_level $end $signoff_slack [flat_slack $top_level $end $side {} $start]] apart line
    if {$count < 5} {
      puts $line
      puts $summary $line
    }
    incr count
    if {$largest eq "" || abs($apart) > abs([lindex $largest 0])} {
      set largest [list $apart $end]
    }
  }
  set line [format "flat %s %s port paths of %s: %d end points, worst sign-off %.1f ps, largest difference %+.2f ps at %s" \
    $corner $check $top_level $count [lindex $ends 0 1] {*}$largest]
  puts $line
  puts $summary $line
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
