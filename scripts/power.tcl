# Standard-cell and SRAM power at one corner (SS unless POWER_CORNER names another)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Check the inputs
if {![info exists ::env(POWER_CORNER)] || $::env(POWER_CORNER) eq ""} {
  set ::env(POWER_CORNER) SS
}
set corner $::env(POWER_CORNER)
set libs_var LIBS_$corner
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
foreach name [list $libs_var PART_NETLIST ENGINE_NETLIST PART_SPEF ENGINE_SPEF SDC ACTIVITY_DIR POWER_RUNS IDLE_LIMIT \
              PARTIAL_LIMIT RESULT] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set runs $::env(POWER_RUNS)
foreach file [concat $::env($libs_var) $::env(PART_NETLIST) $::env(ENGINE_NETLIST) $::env(PART_SPEF) \
                $::env(ENGINE_SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL: missing $file"
    exit 1
  }
}
foreach run {workload partial idle} {
  if {$run ni $runs || ![file exists $::env(ACTIVITY_DIR)/$run.saif]} {
    puts "FAIL: no activity of the $run run"
    exit 1
  }
}

# Read the corner's libraries
puts "power: reading the $corner libraries"
foreach lib $::env($libs_var) {
  read_liberty $lib
}

# Link the engine over the partition's own netlist
puts "power: reading the final netlists"
read_verilog $::env(PART_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design obe_engine

# Read the extracted wires, the partition's once for each copy
puts "power: reading parasitics"
read_spef $::env(ENGINE_SPEF)
foreach index {0 1 2 3} {
  read_spef -path u_partition_$index $::env(PART_SPEF)
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Count the SRAM macros and find the root and feed gates
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
puts "power: [llength $macros] SRAM macros"
if {[llength $macros] != 22} {
  fail "found [llength $macros] SRAM macros, not 22"
}
set root_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  if {[string match *u_root_gate* $name] || [string match *u_feed_gate* $name]} {
    lappend root_gates $gate
  }
}
if {[llength $root_gates] != 6} {
  fail "found [llength $root_gates] root and feed gates, not 6"
}

# Read activity by net
source [file join [file dirname [info script]] activity.tcl]

# Name each leaf cell's level, and mark the SRAMs
set leaf_cells [get_cells -hierarchical * -filter "is_hierarchical == false"]
foreach macro $macros {
  set is_macro([get_full_name $macro]) 1
}
set levels {u_partition_0 u_partition_1 u_partition_2 u_partition_3 top}

# Report each run from its own activity
set leaf_pins [get_pins -hierarchical * -filter "is_hierarchical == false"]
set period [get_property [get_clocks clk] period]
puts "power: clk period $period ps"
foreach run $runs {
  puts "power: $run activity"

  # Clear the last run's activity, so that a net this file lacks cannot keep it
  unset_power_activity -pins $leaf_pins
  unset_power_activity -input_ports [all_inputs]
  lassign [annotate $::env(ACTIVITY_DIR)/$run.saif $period] nets missing duration
  puts [format "power: %s annotated %d nets over %.1f ns, %d nets of the file not in the design" $run $nets \
          [expr {$duration / 1000.0}] $missing]
  if {$nets == 0 || $missing > 0} {
    fail "$run: $missing nets of the activity file are not in the design"
  }
  report_activity_annotation
  set unannotated_file $::env(ACTIVITY_DIR)/unannotated_$run$suffix.txt
  report_activity_annotation -report_unannotated > $unannotated_file

  # Only output ports may lack an activity of their own
  set file [open $unannotated_file]
  set cell_pins 0
  while {[gets $file line] >= 0} {
    if {[string match " */*" $line]} {
      incr cell_pins
    }
  }
  close $file
  if {$cell_pins > 0} {
    fail "$run: $cell_pins cell pins have no activity from the simulation (see $unannotated_file)"
  }

  # Take the SRAM macros off the total
  report_power
  set json_file $::env(ACTIVITY_DIR)/power_$run$suffix.json
  report_power -format json -digits 5 > $json_file
  set file [open $json_file]
  set text [read $file]
  close $file
  if {![regexp {"Total": \{[^\}]*"total": ([-0-9.e+]+)} $text -> total]
      || ![regexp {"Macro": \{[^\}]*"total": ([-0-9.e+]+)} $text -> sram($run)]} {
    puts "FAIL: $run: no total or macro group in $json_file"
    exit 1
  }
  set standard($run) [expr {$total - $sram($run)}]
  puts [format "power: %s standard cells %.3f mW, SRAMs %.3f mW" $run \
          [expr {$standard($run) * 1e3}] [expr {$sram($run) * 1e3}]]

  # Split the run by level from the power of every leaf cell
  foreach level $levels {
    set level_power($run,$level,standard) 0.0
    set level_power($run,$level,sram) 0.0
  }
  set cells_file $::env(ACTIVITY_DIR)/power_cells_$run$suffix.json
  report_power -instances $leaf_cells -format json -digits 6 > $cells_file
  set file [open $cells_file]
  set text [read $file]
  close $file
  set counted 0
  foreach {-> name value} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-0-9.e+]+)} $text] {
    set level top
    regexp {^(u_partition_[0-3])/} $name -> level
    set group [expr {[info exists is_macro($name)] ? "sram" : "standard"}]
    set level_power($run,$level,$group) [expr {$level_power($run,$level,$group) + $value}]
    incr counted
  }
  if {$counted != [llength $leaf_cells]} {
    fail "$run: $counted of [llength $leaf_cells] cells read back from $cells_file"
  }
  set split 0.0
  foreach level $levels {
    set split [expr {$split + $level_power($run,$level,standard) + $level_power($run,$level,sram)}]
    puts [format "power: %s %s standard cells %.3f mW, SRAMs %.3f mW" $run $level \
            [expr {$level_power($run,$level,standard) * 1e3}] [expr {$level_power($run,$level,sram) * 1e3}]]
  }
  if {abs($split - $total) > 1e-3 * $total} {
    fail [format "%s: the levels add up to %.3f mW, the total is %.3f mW" $run [expr {$split * 1e3}] \
            [expr {$total * 1e3}]]
  }

  # Show the gated clocks as simulated, not as the clock's own rate
  foreach gate $root_gates {
    set pin [get_pins -of_objects $gate -filter "direction == output"]
    set activity [get_property $pin activity]
    puts [format "power: %s %s toggles %.3f a cycle, from %s" $run [get_full_name $pin] \
            [expr {[lindex $activity 0] * $period * 1e-12}] [lindex $activity 2]]
    if {[lindex $activity 0] * $period * 1e-12 > 2.01} {
      fail "$run: [get_full_name $pin] toggles faster than its clock"
    }
    if {[lindex $activity 2] ne "user"} {
      fail "$run: [get_full_name $pin] takes its activity from [lindex $activity 2], not the simulation"
    }
  }
}

# Ratios against the limits
if {$standard(workload) <= 0.0} {
  puts "FAIL: no full-load power"
  exit 1
}
set idle_ratio [expr {100.0 * $standard(idle) / $standard(workload)}]
set partial_ratio [expr {100.0 * $standard(partial) / $standard(workload)}]
set result [open $::env(RESULT) w]
foreach run $runs {
  puts $result [format "%s_mw %.3f" $run [expr {$standard($run) * 1e3}]]
  puts $result [format "%s_sram_mw %.3f" $run [expr {$sram($run) * 1e3}]]
  foreach level $levels {
    puts $result [format "%s_%s_mw %.3f" $run $level [expr {$level_power($run,$level,standard) * 1e3}]]
    puts $result [format "%s_%s_sram_mw %.3f" $run $level [expr {$level_power($run,$level,sram) * 1e3}]]
  }
}
puts $result [format "idle_pct %.2f" $idle_ratio]
puts $result [format "partial_pct %.2f" $partial_ratio]
close $result

puts [format "power: full load %.3f mW, partial %.3f mW, idle %.3f mW (standard cells, %s)" \
        [expr {$standard(workload) * 1e3}] [expr {$standard(partial) * 1e3}] [expr {$standard(idle) * 1e3}] $corner]
puts [format "power: full load %.3f mW, partial %.3f mW, idle %.3f mW (SRAMs, %s)" \
        [expr {$sram(workload) * 1e3}] [expr {$sram(partial) * 1e3}] [expr {$sram(idle) * 1e3}] $corner]
if {$idle_ratio > $::env(IDLE_LIMIT)} {
  fail [format "idle is %.2f%% of full load, over %s%%" $idle_ratio $::env(IDLE_LIMIT)]
} else {
  puts [format "PASS: idle is %.2f%% of full load, limit %s%%" $idle_ratio $::env(IDLE_LIMIT)]
}
if {$partial_ratio > $::env(PARTIAL_LIMIT)} {
  fail [format "partial load is %.2f%% of full load, over %s%%" $partial_ratio $::env(PARTIAL_LIMIT)]
} else {
  puts [format "PASS: partial load is %.2f%% of full load, limit %s%%" $partial_ratio $::env(PARTIAL_LIMIT)]
}

if {$failures > 0} {
  puts "power: $failures checks failed"
  exit 1
}
puts "power: all checks passed"
