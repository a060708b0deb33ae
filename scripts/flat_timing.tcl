# Flat timing across the hierarchy

source [file dirname [info script]]/../flow/load.tcl
set corner $lib_corner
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
set summary [open $reports/flat_$corner.rpt w]
foreach {side name} $side_names {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${corner}_$name.rpt
  set worst [worst_by_kind $side 20000]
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
close $summary
