# Hand-off constraints of one mode and corner

set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set run $::env(RUN)
set grade $::env(GRADE)
set period $::env(CORE_PERIOD)
set mode $::env(MODE)
set corner $::env(LIB_CORNER)
set sdc_files $::env(SDC_FILES)
set out $::env(OUT)
set signoff [file dirname $::env(SIGNOFF_REPORT)]

# Check that the sign-off report is of this run, grade and layout
set file [open $::env(SIGNOFF_REPORT)]
set report [read $file]
close $file
set fields {}
foreach key {name top verdict} {
  if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $report -> value]} {
    error "$::env(SIGNOFF_REPORT) gives no $key"
  }
  dict set fields $key $value
}
if {[dict get $fields top] ne $level} {
  error "$::env(SIGNOFF_REPORT) signs off [dict get $fields top], not $level"
}
if {[dict get $fields name] ne $run} {
  error "$::env(SIGNOFF_REPORT) is of the sign-off run [dict get $fields name], not $run"
}
if {![regexp {"period_clk_ns"\s*:\s*([0-9.eE+-]+)} $report -> signoff_period]} {
  error "$::env(SIGNOFF_REPORT) gives no period_clk_ns"
}
if {abs($signoff_period * 1000.0 - $period) > 0.5} {
  error "$::env(SIGNOFF_REPORT) times clk at $signoff_period ns, not at the $period ps of the $grade grade"
}
set def_sum [lindex [exec sha256sum $::env(DEF)] 0]
if {[string first "\"$def_sum\"" $report] < 0} {
  error "$::env(SIGNOFF_REPORT) was not made from $::env(DEF)"
}
puts "handoff-sdc: sign-off [dict get $fields name], verdict [dict get $fields verdict], clk at $period ps,\
  of $::env(DEF)"

# Read the kit's Liberty of this corner as sign-off read it
# Sign-off keeps its own copy of each kit library that it changed, at the library's path under liberty/, so that
# copy is read in its place.
set copies 0
foreach lib [concat $::env(LIBS_$corner) [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  if {[file isfile $signoff/liberty$lib]} {
    set lib $signoff/liberty$lib
    incr copies
  }
  read_liberty $lib
}
puts "handoff-sdc: $copies libraries read as sign-off's copies"

# Read the final layout and the sign-off's extraction of it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Resolve the budgets on the built trees
# The switches are cleared because sign-off reads the constraints without them.
foreach name {SCAN_CONTROLS_FREE NO_DRIVING_CELLS} {
  unset -nocomplain ::env($name)
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::with_output_to_variable setup { report_worst_slack -max -digits 3 }
sta::with_output_to_variable hold { report_worst_slack -min -digits 3 }
puts "handoff-sdc: $run $mode $corner with [join $sdc_files { and }]: [string trim $setup], [string trim $hold]"

# Write the resolved constraints in the libraries' units
set body $out.body
write_sdc -no_timestamp -digits 6 $body
set file [open $body]
set text [read $file]
close $file
file delete $body
set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set handle [open $out w]
puts $handle "# $level, $mode_name, $corner corner, $grade grade"
puts $handle ""
puts $handle "# Resolved from [join $sdc_files { and }] at a core period of $period ps"
puts $handle "# on the final layout with the sign-off's extraction and libraries, so every number is the one that the"
puts $handle "# sign-off run $run timed at this corner. Port budgets count from the clock pin that -reference_pin"
puts $handle "# names, the register nearest the clock's mean arrival."
puts $handle "set_units -time ps -capacitance fF"
puts $handle "set_operating_conditions -analysis_type on_chip_variation"
puts -nonewline $handle [regsub {^(#[^\n]*\n)+} $text {}]
close $handle

# List the reference pins
set references {}
foreach line [split $text \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict incr references "$clock $pin"
  }
}
dict for {reference count} $references {
  lassign $reference clock pin
  puts "handoff-sdc: $clock budgets from $pin ($count port delays)"
}
puts "handoff-sdc: wrote $out"
