# Hand-off views with planted faults

lassign $argv source planted

# Link every view of the source into one case folder
proc new_case {name} {
  global source planted
  set case $planted/$name
  file delete -force $case
  foreach level {obe_partition obe_engine} {
    file mkdir $case/$level
    foreach view [glob -directory [file normalize $source/$level] *] {
      file link -symbolic $case/$level/[file tail $view] $view
    }
  }
  if {[file exists $source/MANIFEST]} {
    file copy $source/MANIFEST $case/MANIFEST
  }
  puts "planted: $name"
  return $case
}

# Replace a linked view by an edited copy
proc edit_view {case path edit} {
  set file [open $case/$path]
  set text [read $file]
  close $file
  set edited [apply [list text $edit] $text]
  if {$edited eq $text} {
    error "planted: the edit left $path as it was"
  }
  file delete $case/$path
  set file [open $case/$path w]
  puts -nonewline $file $edited
  close $file
}

# Delete one pin from the engine's LEF
set case [new_case lef_pin]
edit_view $case obe_engine/obe_engine.lef {
  regsub {\n  PIN ring_in_valid\n.*?\n  END ring_in_valid} $text {}
}

# Leave out one corner of the partition
set case [new_case missing_corner]
file delete $case/obe_partition/obe_partition_FF.lib

# Drop the timing groups of tob_tvalid at TT
set case [new_case no_arcs]
edit_view $case obe_engine/obe_engine_TT.lib {
  set start [string first "\n    pin(\"tob_tvalid\")" $text]
  set end [string first "\n    \}" $text $start]
  set pin [string range $text $start $end]
  set bare [regsub -all {\n      timing\(\) \{.*?\n      \}} $pin {}]
  string replace $text $start $end $bare
}

# Cut the engine's SS Liberty short
set case [new_case truncated]
edit_view $case obe_engine/obe_engine_SS.lib {
  string range $text 0 [expr {[string length $text] / 2}]
}

# Put back the engine's TT constraints as the repository holds them, sourcing the sign-off's budget procedures
set case [new_case sourced]
edit_view $case obe_engine/obe_engine_TT.func.sdc {
  set file [open constraints/obe_engine.func.sdc]
  set text [read $file]
  close $file
  return $text
}

# Widen the engine's setup uncertainty on clk at TT by 10 ps
set case [new_case uncertainty]
edit_view $case obe_engine/obe_engine_TT.func.sdc {
  regsub {set_clock_uncertainty -setup 33(\.0*)? clk\n} $text "set_clock_uncertainty -setup 43 clk\n"
}

# Give the engine a SPEF of another extraction: the same nets with 10% more capacitance on each
set case [new_case spef_other_run]
edit_view $case obe_engine/obe_engine.spef {
  set section ""
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\*(CAP|RES|CONN|END)\M} $line -> name]} {
      set section $name
    } elseif {[regexp {^(\*D_NET \S+ )(\S+)$} $line -> head total]} {
      set line $head[format %.6g [expr {$total * 1.1}]]
    } elseif {$section eq "CAP" && [regexp {^(.* )(\S+)$} $line -> head value]} {
      set line $head[format %.6g [expr {$value * 1.1}]]
    }
    lappend lines $line
  }
  join $lines \n
}

# Give the engine's 1 GHz constraints at SS the 900 MHz core period
set case [new_case period_1ghz]
edit_view $case obe_engine/obe_engine_1ghz_SS.func.sdc {
  regsub {(create_clock -name clk -period )[0-9.]+} $text {\11111.000000}
}
