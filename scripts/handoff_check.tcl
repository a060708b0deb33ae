# Hand-off views check

set handoff $::env(HANDOFF)
set step $::env(STEP)
set levels {obe_partition obe_engine}
set corners {SS TT FF}
set modes {func shift}
set grades $::env(GRADE_SUFFIXES)
set failures 0

proc fail {message} {
  global failures step
  puts "FAIL: $step: $message"
  incr failures
}
proc say {message} {
  global step
  puts "handoff-check: $step: $message"
}

# Views of a level as view, grade, corner and file name
# The Liberty and the constraints depend on the corner, and the constraints also on the speed grade, whose sign-off
# run names them. The netlist and the single extraction serve every grade and corner.
proc views_of {level} {
  set views [list gds all all $level.gds lef all all $level.lef netlist all all $level.v spef all all $level.spef]
  foreach corner $::corners {
    lappend views liberty all $corner ${level}_$corner.lib
  }
  dict for {grade suffix} $::grades {
    foreach corner $::corners {
      foreach mode $::modes {
        lappend views sdc-$mode $grade $corner $level${suffix}_$corner.$mode.sdc
      }
    }
  }
  return $views
}

# Level and grade of a sign-off run
proc run_of {run} {
  foreach level $::levels {
    dict for {grade suffix} $::grades {
      if {$run eq "$level$suffix"} {
        return [list $level $grade]
      }
    }
  }
  return {}
}

# Find every view, and fail on a missing one or a file that names no view
proc present_views {} {
  global handoff levels
  if {![file isdirectory $handoff]} {
    fail "no hand-off folder $handoff"
    return {}
  }
  set found {}
  foreach level $levels {
    set expected {}
    foreach {view grade corner name} [views_of $level] {
      set path $level/$name
      lappend expected $name
      if {![file isfile $handoff/$path]} {
        set where [expr {$grade eq "all" ? "" : " for $grade"}][expr {$corner eq "all" ? "" : " at $corner"}]
        fail "$path is missing ($view of $level$where)"
      } elseif {[file size $handoff/$path] == 0} {
        fail "$path is empty"
      } else {
        lappend found [list $path $view $level $grade $corner]
      }
    }
    foreach name [glob -nocomplain -directory $handoff/$level -tails *] {
      if {$name ni $expected} {
        fail "$level/$name is no view of $level by its name"
      }
    }
  }
  foreach name [glob -nocomplain -directory $handoff -tails *] {
    if {$name ni [concat $levels MANIFEST SHA256SUMS]} {
      fail "$name is neither a level's folder nor a list of the views"
    }
  }
  return $found
}

# Checksums of the views, by path
proc checksums {paths} {
  set sums {}
  foreach line [split [exec sha256sum {*}$paths] \n] {
    dict set sums [lindex $line 1] [lindex $line 0]
  }
  return $sums
}

# Ports of a level's netlist as name, direction and range
proc netlist_ports {level} {
  global handoff
  set path $level/$level.v
  if {![file isfile $handoff/$path]} {
    fail "$path is missing"
    return {}
  }
  set file [open $handoff/$path]
  set text [read $file]
  close $file
  if {![regexp -indices "(?:^|\n)module\\s+$level\\s*\\(" $text match]} {
    fail "$path holds no module $level"
    return {}
  }
  set open [lindex $match 1]
  set close [string first ");" $text $open]
  set names [lmap name [split [string range $text $open+1 $close-1] ,] { string trim $name }]
  set ports {}
  set unread 0
  foreach line [split [string range $text $close+2 $close+200000] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);$} $line -> direction msb lsb list]} {
      break
    }
    foreach name [split $list ,] {
      set name [string trim $name]
      if {[dict exists $ports $name] || $name ni $names} {
        incr unread
      }
      dict set ports $name [list $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\]"}]]
    }
  }
  if {$unread || [lsort $names] ne [lsort [dict keys $ports]]} {
    fail "$path: the port list of $level could not be read ([llength $names] names, [dict size $ports] declared)"
  }
  return $ports
}

# Standard SDC commands, and the object queries that may stand in their brackets
set sdc_commands {
  current_design set_units set_operating_conditions
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_sense set_clock_gating_check set_ideal_network
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_max_time_borrow
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate
  set_driving_cell set_input_transition set_load set_port_fanout_number set_max_transition set_max_capacitance
  set_max_fanout set_min_pulse_width
}
set sdc_queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs
  all_clocks all_registers list}

# Commands of a constraints file that a timing tool without this project's files cannot run
# Braced words are names, so only the text outside braces can hold a command or a variable.
proc sdc_problems {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set problems {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set start $number
    }
    if {[regexp {^(.*)\\$} $line -> head]} {
      append command "$head "
      continue
    }
    append command $line
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string match "#*" $text]} {
      continue
    }
    set word [lindex [split $text] 0]
    if {$word in {source read_sdc include}} {
      lappend problems source "at line $start ($text)"
      continue
    }
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {$word ni $::sdc_commands} {
      lappend problems tcl "$word at line $start"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$query ni $::sdc_queries} {
        lappend problems tcl "\[$query\] at line $start"
      }
    }
    if {[string first "\$" $bare] >= 0} {
      lappend problems tcl "a variable at line $start"
    }
  }
  return $problems
}

# Match a pattern in the head of a view
proc header_matches {path pattern} {
  set file [open $path]
  set text [read $file 4096]
  close $file
  return [regexp -inline $pattern $text]
}

# Write the views' list: file, view, level, grade, corner, bytes, sha256
if {$step eq "manifest"} {
  set found [present_views]
  if {$failures} {
    say "not written, $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
  }
  cd $handoff
  set sums [checksums [lmap entry $found { lindex $entry 0 }]]
  set out [open MANIFEST w]
  puts $out [format "# %-44s %-9s %-13s %-6s %-6s %10s %s" file view level grade corner bytes sha256]
  foreach entry $found {
    lassign $entry path view level grade corner
    puts $out [format "%-46s %-9s %-13s %-6s %-6s %10d %s" $path $view $level $grade $corner [file size $path] \
      [dict get $sums $path]]
  }
  close $out
  say "[llength $found] views listed in $handoff/MANIFEST"
  exit 0
}

# Views, names, list and headers
if {$step eq "views"} {
  set found [present_views]
  say "[llength $found] views present in $handoff"

  if {![file isfile $handoff/MANIFEST]} {
    fail "MANIFEST is missing"
  } else {
    set listed {}
    set file [open $handoff/MANIFEST]
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      if {[llength $line] != 7 || ![string is integer [lindex $line 5]]
          || ![regexp {^[0-9a-f]{64}$} [lindex $line 6]]} {
        fail "MANIFEST: cannot read the line '$line'"
        continue
      }
      dict set listed [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    set paths [lmap entry $found { lindex $entry 0 }]
    set sums [checksums [lmap path $paths { file join $handoff $path }]]
    foreach entry $found {
      lassign $entry path view level grade corner
      if {![dict exists $listed $path]} {
        fail "MANIFEST does not list $path"
        continue
      }
      lassign [dict get $listed $path] listed_view listed_level listed_grade listed_corner bytes sum
      if {[list $listed_view $listed_level $listed_grade $listed_corner] ne [list $view $level $grade $corner]} {
        fail "MANIFEST gives $path as $listed_view $listed_level $listed_grade $listed_corner,\
          not $view $level $grade $corner"
      }
      if {$bytes != [file size $handoff/$path] || $sum ne [dict get $sums [file join $handoff $path]]} {
        fail "$path differs from its MANIFEST line (size or sha256)"
      }
    }
    foreach path [dict keys $listed] {
      if {$path ni $paths} {
        fail "MANIFEST lists $path, which is not in the hand-off"
      }
    }
    say "MANIFEST compared, [dict size $listed] lines"
  }

  foreach level $levels {
    if {[file isfile $handoff/$level/$level.spef]} {
      if {[header_matches $handoff/$level/$level.spef "\\*DESIGN \"$level\""] eq ""} {
        fail "$level/$level.spef is not the extraction of $level"
      }
    }
    if {[file isfile $handoff/$level/$level.v]} {
      say "$level netlist: [dict size [netlist_ports $level]] ports"
    }
    foreach {view grade corner name} [views_of $level] {
      if {![string match sdc-* $view]} {
        continue
      }
      set path $level/$name
      if {![file isfile $handoff/$path]} {
        continue
      }
      set file [open $handoff/$path]
      set text [read $file]
      close $file
      foreach clock {clk ring_clk} {
        if {![regexp "create_clock\\s+-name\\s+$clock\\s+-period\\s+\[0-9.\]+" $text]} {
          fail "$path creates no clock $clock"
        }
      }
      set others {}
      foreach {kind problem} [sdc_problems $handoff/$path] {
        if {$kind eq "source"} {
          fail "$path sources a file $problem"
        } else {
          lappend others $problem
        }
      }
      if {[llength $others]} {
        fail "$path is not plain SDC: [llength $others] commands, queries or variables of Tcl\
          ([join [lrange $others 0 4] {, }][expr {[llength $others] > 5 ? ", ..." : ""}])"
      }
    }
    say "$level: constraints of [dict size $grades] grades and [llength $modes] modes at [llength $corners] corners\
      read as plain SDC"
  }
  if {$failures} {
    say "FAIL, $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
  }
  say "PASS"
  exit 0
}

# One sign-off run, mode and corner: the hand-off netlist timed with its constraints alone, against sign-off
if {[regexp {^timing-(\w+)-(\w+)-(\w+)$} $step -> run mode corner]} {
  set tolerance $::env(SLACK_TOLERANCE)
  set level_grade [run_of $run]
  if {![llength $level_grade]} {
    fail "$run is no sign-off run of a level and grade"
    exit 1
  }
  lassign $level_grade level grade
  set path $level/${run}_$corner.$mode.sdc

  # Take the sign-off's figures and extraction of this run
  set signoff {}
  set report [expr {[dict exists $::env(SIGNOFF_REPORTS) $run] ? [dict get $::env(SIGNOFF_REPORTS) $run] : ""}]
  if {![file isfile $report]} {
    fail "no sign-off report of $run ('$report')"
  } else {
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {"top"\s*:\s*"([^"]*)"} $text -> top] || $top ne $level
        || ![regexp {"name"\s*:\s*"([^"]*)"} $text -> name] || $name ne $run} {
      fail "$report is no sign-off of $level in the run $run"
    }
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${corner}_ns
      if {[regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        dict set signoff $check [expr {$value * 1000.0}]
      } else {
        fail "$report gives no $key"
      }
    }
  }
  set extraction [file join [file dirname $report] parasitics $corner.spef]
  if {![file isfile $extraction]} {
    fail "no sign-off extraction $extraction"
  }
  if {![file isfile $handoff/$path]} {
    fail "$path is missing"
  }
  if {$failures} {
    say "FAIL, $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
  }

  # Read the kit's views of this corner and the level's hand-off views
  # The kit's Liberty has timing groups on output ports, which the timer skips with a warning each, and the netlist
  # keeps the tap cells, which have no timing view.
  suppress_message STA 1212
  suppress_message ORD 2011
  # Sign-off keeps its own copy of each kit library that it changed, at the library's path under liberty/, so that
  # copy is read in its place.
  set copies 0
  set reading {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    foreach lib $::env(LIBS_$corner) {
      set copy [file dirname $report]/liberty$lib
      if {[file isfile $copy]} {
        set lib $copy
        incr copies
      }
      read_liberty $lib
    }
    if {$level eq "obe_engine"} {
      read_lef $handoff/obe_partition/obe_partition.lef
      read_liberty $handoff/obe_partition/obe_partition_$corner.lib
    }
    read_verilog $handoff/$level/$level.v
    link_design $level
  }
  if {[catch $reading message]} {
    fail "the views of $level at $corner could not be read ($message)"
    exit 1
  }
  say "$level linked from $level/$level.v with the kit's $corner Liberty, $copies libraries as sign-off's copies"

  # Read the constraints with source taken away
  # A file that still needs another script, such as the sign-off's budget procedures, fails here.
  rename source handoff_source
  proc source {args} {
    error "sources a file ([join $args])"
  }
  set status [catch { read_sdc $handoff/$path } message]
  rename source {}
  rename handoff_source source
  if {$status} {
    if {[regexp {sources a file \([^)]*\)} $message reason]} {
      fail "$path $reason, which a timing tool without that file cannot read"
    } else {
      fail "$path could not be read ($message)"
    }
    exit 1
  }
  say "$path read alone, without sourced scripts or run-time switches"

  # Worst slacks on the hand-off SPEF, then on the sign-off's extraction
  # A second read_spef replaces only the nets that its file holds, so the hand-off SPEF is read first, into a design
  # with no parasitics. A hand-off SPEF that lacks nets then shows them unannotated, and the sign-off's complete
  # extraction replaces every net it left behind.
  # Recovery, removal and clock gating checks are on, as sign-off times them.
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set slacks {}
  foreach {parasitics spef} [list hand-off $handoff/$level/$level.spef sign-off $extraction] {
    read_spef $spef
    foreach {check side} {setup max hold min} {
      sta::with_output_to_variable text [list report_worst_slack -$side -digits 3]
      if {[regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        dict set slacks $parasitics $check $slack
      } else {
        fail "no $check slack with $path on the $parasitics extraction ([string trim $text])"
      }
    }
  }

  # Compare the SDC with sign-off, and the hand-off SPEF with the sign-off's extraction under the same SDC
  foreach check {setup hold} {
    if {![dict exists $signoff $check] || ![dict exists $slacks sign-off $check] || ![dict exists $slacks hand-off $check]} {
      continue
    }
    set ours [dict get $slacks sign-off $check]
    set theirs [dict get $signoff $check]
    set spef_slack [dict get $slacks hand-off $check]
    set apart [expr {abs($ours - $theirs)}]
    set spef_apart [expr {abs($spef_slack - $ours)}]
    say [format "%s slack %s %s %s: %+.3f ps with the hand-off SDC, %+.3f ps at sign-off, %.3f ps apart;\
      %+.3f ps on the hand-off SPEF, %.3f ps apart" \
      $check $run $mode $corner $ours $theirs $apart $spef_slack $spef_apart]
    if {$apart > $tolerance} {
      fail [format "%s slack of %s %s at %s is %+.3f ps with %s and %+.3f ps at sign-off, %.3f ps apart (more than %s ps)" \
        $check $run $mode $corner $ours $path $theirs $apart $tolerance]
    }
    if {$spef_apart > $tolerance} {
      fail [format "%s slack of %s %s at %s is %+.3f ps on %s and %+.3f ps on the sign-off's extraction, %.3f ps apart\
        (more than %s ps)" $check $run $mode $corner $spef_slack $level/$level.spef $ours $spef_apart $tolerance]
    }
  }
  if {$failures} {
    say "FAIL, $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
  }
  say "PASS"
  exit 0
}

# One corner: LEF and Liberty of both levels in a fresh timing session
set corner $step
if {$corner ni $corners} {
  fail "no step $step"
  exit 1
}

# Read the views
# A view that cannot be read is left out of every later comparison, so that it fails once.
read_lef $::env(TECH_LEF)
set unread {}
foreach level $levels {
  if {[catch { read_lef $handoff/$level/$level.lef } message]} {
    fail "$level/$level.lef could not be read ($message)"
    lappend unread "$level LEF"
  }
  if {[catch { read_liberty $handoff/$level/${level}_$corner.lib } message]} {
    fail "$level/${level}_$corner.lib could not be read ($message)"
    lappend unread "$level Liberty"
  }
}
say "LEF and Liberty of both levels read[expr {[llength $unread] ? ", except [join $unread {, }]" : ""}]"

# Pins of the LEF: bits gathered into buses, and supply pins
proc lef_pins {level} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
    return {}
  }
  set pins {}
  set bits {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set pins $name [list [string tolower [$mterm getSigType]] ""]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend bits $bus [list $index $direction]
    } else {
      dict set pins $name [list $direction ""]
    }
  }
  dict for {bus members} $bits {
    set indices [lsort -integer [lmap member $members { lindex $member 0 }]]
    set directions [lsort -unique [lmap member $members { lindex $member 1 }]]
    set msb [lindex $indices end]
    set lsb [lindex $indices 0]
    set range "\[$msb:$lsb\]"
    set missing {}
    for {set index $lsb} {$index <= $msb} {incr index} {
      if {$index ni $indices} {
        lappend missing "$bus\[$index\]"
      }
    }
    if {[llength $missing]} {
      set range "$range without [join $missing {, }]"
    }
    dict set pins $bus [list [join $directions /] $range]
  }
  return $pins
}

# Pins of the Liberty cell
proc liberty_pins {level corner} {
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    fail "${level}_$corner.lib has no cell $level in a library ${level}_$corner"
    return {}
  }
  set pins {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
    }
    dict set pins [$port name] [list [get_property $port direction] $range]
  }
  $ports finish
  return $pins
}

# Compare each pin's direction and range in the three views
proc compare_pins {level sources} {
  set names {}
  dict for {source pins} $sources {
    set names [concat $names [dict keys $pins]]
  }
  set differences 0
  foreach name [lsort -unique -dictionary $names] {
    set seen {}
    set absent {}
    dict for {source pins} $sources {
      if {[dict exists $pins $name]} {
        dict set seen $source [string trim [join [dict get $pins $name]]]
      } else {
        lappend absent $source
      }
    }
    set supply [expr {[lsearch -regexp [dict values $seen] {^(power|ground)}] >= 0}]
    if {$supply} {
      # Supplies are not ports of the netlist
      set absent [lsearch -all -inline -not $absent netlist]
      dict unset seen netlist
    }
    set text [join [lmap {source value} $seen { string cat "$source $value" }] ", "]
    if {[llength $absent]} {
      fail "$level pin $name is missing from the [join $absent { and }] ($text)"
      incr differences
    } elseif {[llength [lsort -unique [dict values $seen]]] > 1} {
      fail "$level pin $name differs: $text"
      incr differences
    }
  }
  return [expr {[llength [lsort -unique $names]] - $differences}]
}

set engine_ports {}
foreach level $levels {
  set ports [netlist_ports $level]
  if {$level eq "obe_engine"} {
    set engine_ports $ports
  }
  set sources [dict create netlist $ports]
  if {"$level LEF" ni $unread} {
    dict set sources LEF [lef_pins $level]
  }
  if {"$level Liberty" ni $unread} {
    dict set sources Liberty [liberty_pins $level $corner]
  }
  set agreed [compare_pins $level $sources]
  say "$level: $agreed pins and buses agree in [join [lsort [dict keys $sources]] {, }]"
  foreach source {LEF Liberty} {
    if {![dict exists $sources $source]} {
      continue
    }
    set kinds [lmap value [dict values [dict get $sources $source]] { lindex $value 0 }]
    if {"power" ni $kinds || "ground" ni $kinds} {
      fail "$level $source has no power or no ground pin"
    }
  }
}

# Link a wrapper that instantiates the engine with every port of its netlist
set work $::env(WORK)
file mkdir $work
set wrapper $work/handoff_wrapper_$corner.v
set out [open $wrapper w]
puts $out "module handoff_wrapper ([join [dict keys $engine_ports] {, }]);"
dict for {name port} $engine_ports {
  lassign $port direction range
  puts $out "  [join [concat $direction $range $name]];"
}
puts $out "  obe_engine u_engine ("
puts $out [join [lmap name [dict keys $engine_ports] { string cat "    .$name\($name\)" }] ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out
set linked 0
if {![dict size $engine_ports]} {
  fail "no wrapper: the engine's netlist gave no ports"
} elseif {[lsearch $unread "obe_engine *"] >= 0} {
  fail "no wrapper: the engine's views were not all read"
} elseif {[catch { read_verilog $wrapper; link_design handoff_wrapper } message]} {
  fail "the wrapper did not link: $message"
} else {
  set cell [get_lib_cells -quiet -of_objects [get_cells u_engine]]
  if {[llength $cell] != 1 || [get_full_name $cell] ne "obe_engine_$corner/obe_engine"} {
    fail "u_engine is not linked to obe_engine_$corner/obe_engine"
  } else {
    set linked 1
    say "wrapper linked, u_engine is [get_full_name $cell]"
  }
}

# Arcs of the feed, top-of-book and ring ports
# The interface leaves feed bits 127:124 unused and drives top-of-book bits 127:107 at 0, so they have no arc.
set unused {feed_tdata {127 124} tob_tdata {127 107}}
if {$linked} {
  set pin_of {}
  foreach pin [get_pins -of_objects [get_cells u_engine]] {
    dict set pin_of [get_property $pin lib_pin_name] $pin
  }
  set groups {feed clk tob clk ring_in ring_clk ring_out ring_clk}
  foreach {group clock} $groups {
    set checked 0
    dict for {name port} $engine_ports {
      if {![string match ${group}_* $name]} {
        continue
      }
      lassign $port direction range
      set bits [list $name]
      if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> msb lsb]} {
        set bits {}
        for {set index $msb} {$index >= $lsb} {incr index -1} {
          if {[dict exists $unused $name] && $index <= [lindex [dict get $unused $name] 0]
              && $index >= [lindex [dict get $unused $name] 1]} {
            continue
          }
          lappend bits "$name\[$index\]"
        }
      }
      set needed [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
      set lacking {}
      foreach bit $bits {
        if {![dict exists $pin_of $bit]} {
          lappend lacking $bit
          continue
        }
        set roles {}
        foreach edge [get_timing_edges -to [dict get $pin_of $bit]] {
          if {[get_full_name [$edge from_pin]] eq "u_engine/$clock"} {
            lappend roles [$edge role]
          }
        }
        foreach role $needed {
          if {$role ni $roles} {
            lappend lacking $bit
            break
          }
        }
        incr checked
      }
      if {[llength $lacking]} {
        set kind [expr {$direction eq "input" ? "setup and hold arcs" : "clock-to-output arc"}]
        fail "$name has no $kind from $clock on [llength $lacking] of [llength $bits] bits ([lindex $lacking 0] first)"
      }
    }
    if {$checked == 0} {
      fail "the engine has no ${group}_* ports"
    } else {
      say "${group}_*: arcs from $clock on $checked pins"
    }
  }
}

# Clock insertion delay carried by the Liberty
if {$linked} {
  set sdc ""
  if {[file isfile $handoff/obe_engine/obe_engine_$corner.func.sdc]} {
    set file [open $handoff/obe_engine/obe_engine_$corner.func.sdc]
    set sdc [read $file]
    close $file
  }
  foreach clock {clk ring_clk} {
    if {![regexp "create_clock\\s+-name\\s+$clock\\s+-period\\s+(\[0-9.\]+)" $sdc -> period]} {
      fail "obe_engine_$corner.func.sdc gives no period for $clock"
      continue
    }
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_input_transition 0 [get_ports {clk ring_clk}]
  foreach clock {clk ring_clk} {
    sta::with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 1]
    if {[regexp {([0-9.]+)\s+([0-9.]+) internal clock latency} $text -> early late] && $late > 0} {
      say "$clock insertion at 0 ps transition, rising: $early ps to the earliest register, $late ps to the latest"
    } else {
      fail "the Liberty gives $clock no insertion delay"
    }
  }
}

# Outline, pin edges and supply straps of the engine, once
proc edge_of {box width height} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}
set master [[ord::get_db] findMaster obe_engine]
if {$corner eq [lindex $corners 0] && $master ne "NULL"} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  say [format "obe_engine outline %.3f x %.3f um, class %s" \
    [expr {$width / double($units)}] [expr {$height / double($units)}] [$master getType]]
  set edges {}
  set straps {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict lappend straps "[$mterm getName] $layer" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
          continue
        }
        set edge [edge_of $box $width $height]
        set along [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        dict lappend edges $edge [list [regsub {\[.*} [$mterm getName] {}] $layer [expr {$along / 2.0 / $units}]]
      }
    }
  }
  foreach edge [lsort [dict keys $edges]] {
    set pins [dict get $edges $edge]
    set along [lsort -real [lmap pin $pins { lindex $pin 2 }]]
    say [format "%s edge: %d pins on %s from %.3f to %.3f um (%s)" $edge [llength $pins] \
      [join [lsort -unique [lmap pin $pins { lindex $pin 1 }]] /] [lindex $along 0] [lindex $along end] \
      [join [lsort -unique [lmap pin $pins { lindex $pin 0 }]] " "]]
  }
  dict for {strap centres} $straps {
    say "$strap straps, centres at x = [join [lmap x [lsort -real $centres] { format %.3f $x }] { }] um"
  }
}

if {$failures} {
  say "FAIL, $failures [expr {$failures == 1 ? "problem" : "problems"}]"
  exit 1
}
say "PASS"
exit 0
