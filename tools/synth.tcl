# Synthesis of one level

lassign $argv level out_dir
if {$level eq "" || $out_dir eq ""} {
  puts stderr "synth: usage: gatesyn tools/synth.tcl LEVEL OUT_DIR"
  exit 2
}
file mkdir $out_dir
puts "synth: $level into $out_dir"

# Read the slow-corner libraries
# LVT comes first, so it gives the flops and the time unit, and the macros come last.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Read the technology for wire estimates
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef

# Bar cells
# Flops are LVT. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in after the floorplan.
# The small xp cells follow the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register of the RTL under its own name and polarity, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the sources
set rtl_options [list -top $level]
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $box
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  lappend rtl_options -parameter $parameter
  puts "synth: parameter $parameter"
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Read the constraints
set sdc [expr {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne "" ? $::env(SYNTH_SDC) : "constraints/$level.func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build the netlist
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"

# Write the reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_check_types > $out_dir/synth_electrical.txt

# Count cells by kind and threshold voltage
set kinds {flop clock_gate buffer inverter tie macro block logic}
set blocks [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach vt {L R SL} {
  set vt_count($vt) 0
}
set unscannable {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$ref in $blocks} {
    set kind block
    set cell_area 0.0
  } elseif {[get_property $cell is_macro] || [string match fakeram* $ref]} {
    set kind macro
  } elseif {[string match ICG* $ref]} {
    set kind clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
    set kind flop
  } elseif {[string match TIE* $ref]} {
    set kind tie
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
    incr vt_count($vt)
  }

  # Flops without a scan twin are allowed only in the reset synchronisers
  if {$kind eq "flop" && ![regexp {^(SDF|DFFHQNx[123]_|DFFLQNx[123]_)} $ref]} {
    if {![string match *reset_sync.* [get_full_name $cell]]} {
      lappend unscannable "[get_full_name $cell] $ref"
    }
  }
}

# Write the counts
set standard 0
foreach vt {L R SL} {
  incr standard $vt_count($vt)
}
set logic_cells [expr {$count(flop) + $count(clock_gate) + $count(inverter) + $count(logic)}]
set total_area 0.0
set counts [open $out_dir/synth_counts.txt w]
puts $counts [format "%-12s %8s %12s" kind cells "area (um2)"]
foreach kind $kinds {
  puts $counts [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
  set total_area [expr {$total_area + $area($kind)}]
}
puts $counts [format "%-12s %8d %12.1f" all [llength [get_cells *]] $total_area]
puts $counts [format "%-12s %8d" logic_cells $logic_cells]
foreach vt {L R SL} {
  set share [expr {$standard ? 100.0 * $vt_count($vt) / $standard : 0.0}]
  puts $counts [format "vt_%-9s %8d %11.1f%%" $vt $vt_count($vt) $share]
}
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $counts [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $counts
puts "synth: [llength [get_cells *]] cells, $logic_cells without buffers and ties, flops $count(flop)"

# Check the threshold voltage mix
set slvt_limit [expr {[info exists ::env(SLVT_MAX_PERCENT)] ? $::env(SLVT_MAX_PERCENT) : 25}]
set slvt_share [expr {$standard ? 100.0 * $vt_count(SL) / $standard : 0.0}]
if {$slvt_share > $slvt_limit} {
  puts stderr [format "synth: SLVT is %.1f%% of the cells, over the %s%% allowed" $slvt_share $slvt_limit]
  exit 1
}

# Check the flop kinds
set unscannable_file [open $out_dir/synth_unscannable.txt w]
foreach line $unscannable {
  puts $unscannable_file $line
}
close $unscannable_file
if {[llength $unscannable]} {
  puts stderr "synth: [llength $unscannable] flops have no scan twin outside the reset synchronisers, such as [lindex $unscannable 0]"
  exit 1
}
puts "synth: done"
