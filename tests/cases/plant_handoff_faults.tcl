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
  file delete $case/$path
  set file [open $case/$path w]
  puts -nonewline $file [apply [list text $edit] $text]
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
