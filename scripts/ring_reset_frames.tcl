# Ring reset cones of the ring's frame registers
# Writes, for each frame register of the ring (every node's ring_out_data, and the top's engine field and mark that
# travel beside them), the logic of its next value twice from the engine's RTL with its four partitions flattened
# in: once with ring_rst_n held low and once held high, with the present state of every register as inputs shared by
# both. The equivalence checker then proves each pair equal, which shows that no such register takes its next value
# from the ring reset. Those registers have no reset, so a reset that meets a ring edge then cannot mix a response
# with the request it answers: only the valid flops, which do take the reset, decide whether the frame leaves.
#
# Run by yosys -c from the project's root, with the environment:
#   RING_TOP     top module
#   RING_FILES   RTL files, space-separated
#   RING_LIB     Liberty file for the kit cells that the RTL instantiates (read as black boxes)
#   RING_RESET   the ring reset's input port of the top (the partitions take it too)
#   RING_FRAMES  space-separated name patterns of the frame registers (each must match at least one register)
#   RING_OUT     folder for the cones: N_low.v and N_high.v (modules reset_low and reset_high) and cones.txt
# Exits 1 on a pattern that matches no register and on any error.

# Names that a selection holds, one a line in the log
proc selected {args} {
  set names [list]
  foreach line [split [yosys tee -q -s result.string select -list {*}$args] "\n"] {
    if {[string first / $line] > 0} {
      lappend names $line
    }
  }
  return $names
}

proc fail_now {message} {
  puts "ring reset frames: $message"
  puts "ring reset frames: FAIL"
  exit 1
}

foreach key {RING_TOP RING_FILES RING_LIB RING_RESET RING_FRAMES RING_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail_now "environment variable $key is not set"
  }
}
set top    $::env(RING_TOP)
set files  $::env(RING_FILES)
set lib    $::env(RING_LIB)
set reset  $::env(RING_RESET)
set frames $::env(RING_FRAMES)
set out    $::env(RING_OUT)

if {[catch {
  yosys read_liberty -lib $lib
  yosys read_slang {*}$files --top $top
  yosys hierarchy -top $top
  yosys proc
  # The RTL's assertions and messages are not logic
  yosys delete t:\$check t:\$print t:\$assert t:\$assume t:\$cover
  yosys flatten
  yosys opt_clean
} message]} {
  fail_now "the RTL did not elaborate: $message"
}

if {[llength [selected $top/i:$reset]] != 1} {
  fail_now "no input port $reset in $top"
}

# The reset synchronisers assert without a clock: model each such register as a plain one whose output the reset
# overrides at once, so that the reset port reaches every register that takes it within the same step
yosys async2sync
yosys opt_clean

# async2sync leaves those registers' outputs without a name, which expose passes over: name each
set count 0
foreach wire [selected $top/t:\$dff %co:+\[Q\] $top/w:* %i] {
  set name [string range $wire [expr {[string length $top] + 1}] end]
  if {[string index $name 0] eq "\$"} {
    yosys cd $top
    yosys rename $name async_reset_register_[incr count]
    yosys cd
  }
}

# Every register becomes a present-state input and a next-state output (NAME.d), shared by both copies
yosys expose -evert-dff $top/t:\$dff
set kinds [list]
foreach cell_type {$adff $sdff $dffe $sdffe $adffe $dffsr $aldff $dlatch} {
  if {[llength [selected $top/t:$cell_type]] > 0} {
    lappend kinds $cell_type
  }
}
if {[llength $kinds] > 0} {
  fail_now "registers of kinds [join $kinds {, }] were not turned into inputs and outputs"
}
yosys design -save everted

file mkdir $out
set manifest [open $out/cones.txt w]
set index 0
foreach pattern $frames {
  yosys design -load everted
  set outputs [selected $top/o:$pattern.d]
  if {[llength $outputs] == 0} {
    fail_now "pattern $pattern matches no register of $top"
  }

  # Make two copies that differ only in the ring reset, each with only this pattern's next-state outputs
  yosys copy $top reset_low
  yosys copy $top reset_high
  foreach {copy level} {reset_low 0 reset_high 1} {
    yosys delete -output $copy/o:* $copy/o:$pattern.d %d
    yosys cd $copy
    yosys delete -input w:$reset
    yosys connect -set $reset 1'b$level
    yosys cd
    yosys opt_clean $copy
    yosys techmap $copy
    # The choices that the RTL leaves open are unreachable arms of its priority selects: fix them alike in both
    yosys setundef -zero $copy
    yosys opt_clean $copy
    yosys select $copy
    yosys write_verilog -noattr -selected $out/${index}_[string range $copy 6 end].v
    yosys select -clear
  }
  set names [lmap output $outputs {string range $output [expr {[string length $top] + 1}] end-2}]
  puts $manifest "$index $pattern [join $names ,]"
  puts "ring reset frames: $pattern: cones written as $out/${index}_low.v and ${index}_high.v ([join $names {, }])"
  incr index
}
close $manifest
puts "ring reset frames: $index cone pairs written"
