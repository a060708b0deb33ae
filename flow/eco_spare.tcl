# Metal-only ECO on spare cells

source [file dirname [info script]]/route_common.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_rc
set_wire_rc -clock -layer M5
set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set block [ord::get_db_block]

# Record every cell's master and place
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# Look up a cell by its plain or escaped name
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name"
}

# Pin of a cell given as CELL/PIN
proc find_pin {spec} {
  set cut [string last / $spec]
  if {$cut < 1} {
    error "eco: $spec is not CELL/PIN"
  }
  set inst [find_inst [string range $spec 0 [expr {$cut - 1}]]]
  set iterm [$inst findITerm [string range $spec [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin [string range $spec [expr {$cut + 1}] end]"
  }
  return $iterm
}

# Net named by SOURCE, made for an output pin that drives nothing yet
proc source_net {spec} {
  foreach candidate [list $spec [string map {[ \\[ ] \\]} $spec]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set iterm [find_pin $spec]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      error "eco: $spec is an input on no net"
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "eco: could not make net $name for $spec"
    }
    connect_held $iterm $net
  }
  return $net
}

# Connect a pin, lifting the cell's dont_touch for the change, which it would otherwise refuse (ODB-0369)
proc connect_held {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Move an input pin onto a net, noting both nets for routing again
# A tie net under dont_touch would refuse the change too, so it is lifted and set again once routed.
proc move_pin {iterm net} {
  if {![$iterm isInputSignal]} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not an input"
  }
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      lappend ::touched_nets [$touched getName]
      if {[$touched isDoNotTouch]} {
        $touched setDoNotTouch 0
        lappend ::held_nets [$touched getName]
      }
    }
  }
  connect_held $iterm $net
}

# Fault of a pin on a net, for the clock tree's sake, or nothing
# A clock pin must join a built tree, so its net must already clock a logic cell and belong to no port, which would put
# the flop ahead of the tree. A data pin must stay off the tree.
proc clock_fault {iterm net} {
  set clock_loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"
        && ![string match spare_* [[$load getInst] getName]]} {
      incr clock_loads
    }
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    if {$clock_loads > 0} {
      return "$pin is no clock pin, and [$net getName] clocks $clock_loads cells"
    }
    return ""
  }
  if {[llength [$net getBTerms]] > 0} {
    return "$pin would be on the port net [$net getName], ahead of the clock tree; give a register's clock pin"
  }
  if {$clock_loads == 0} {
    return "$pin is a clock pin, and [$net getName] clocks no cell; give a register's clock pin"
  }
  return ""
}

# Net of SOURCE for a pin, failing on a clock fault
proc target_net {iterm source where} {
  set net [source_net $source]
  set fault [clock_fault $iterm $net]
  if {$fault ne ""} {
    error "eco: $where: $fault"
  }
  return $net
}

# Read the change, one edit a line; '#' starts a comment
#   connect SPARE/PIN SOURCE    takes a spare's (or an added cell's) input off its tie onto SOURCE
#   reconnect CELL/PIN SOURCE   moves a logic cell's input onto SOURCE
#   add NAME CELL X Y           places a new cell at X Y um, which changes the base layers
# SOURCE is a net, or CELL/PIN for the net on that pin; an output pin on no net gets a net named CELL_PIN. A flop's
# CLK takes a register's clock pin as SOURCE, and so joins that register's leaf of the tree.
proc read_change {file} {
  set edits {}
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    set arity {connect 3 reconnect 3 add 5}
    if {![dict exists $arity $verb]} {
      error "eco: $file:$number: unknown edit '$verb'"
    }
    set expected [dict get $arity $verb]
    if {[llength $words] != $expected} {
      error "eco: $file:$number: '$line' wants [expr {$expected - 1}] arguments"
    }
    lappend edits [list $number {*}$words]
  }
  close $handle
  if {[llength $edits] == 0} {
    error "eco: $file holds no edit"
  }
  return $edits
}
set change $::env(CHANGE)
if {[catch {read_change $change} edits]} {
  error "eco: $change: $edits"
}

# Time the routed design before the change, as it will be timed after
read_extracted $::env(IN).def $::env(OUT)_start.spef
set setup_before [corner_slack SS max]
set hold_before [corner_slack FF min]

# Apply the edits with the global router following
global_route -start_incremental
set touched_nets {}
set held_nets {}
set added {}
foreach edit $edits {
  lassign $edit number verb
  switch $verb {
    connect {
      lassign $edit number verb pin source
      set iterm [find_pin $pin]
      set owner [[$iterm getInst] getName]
      if {![string match spare_* $owner] && $owner ni $added} {
        error "eco: $change:$number: $owner is neither a spare nor an added cell; use reconnect"
      }
      move_pin $iterm [target_net $iterm $source $change:$number]
    }
    reconnect {
      lassign $edit number verb pin source
      set iterm [find_pin $pin]
      if {[string match spare_* [[$iterm getInst] getName]]} {
        error "eco: $change:$number: $pin is a spare's pin; use connect"
      }
      move_pin $iterm [target_net $iterm $source $change:$number]
    }
    add {
      lassign $edit number verb name cell x y
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "eco: $change:$number: no cell $cell"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      lappend added $name
    }
  }
  puts "eco: [join [lrange $edit 1 end]]"
}

# List the inputs that used spares keep on their tie
# A used flop must not keep its clock or data there, since it would never load a value; the scan pins stay tied.
set used_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_[0-9]+_} $name] || [string match *_tie $name]} {
    continue
  }
  set used 0
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
    if {[$iterm isInputSignal] && [string match spare_*_tie_net [$net getName]]} {
      lappend tied [[$iterm getMTerm] getName]
    }
  }
  if {!$used} {
    continue
  }
  lappend used_spares $name
  if {[string match *_flop $name]} {
    set stuck [lsearch -all -inline -not -regexp $tied {^(SE|SI)$}]
    if {[llength $stuck] > 0} {
      error "eco: $name is used with $stuck still on its tie"
    }
  } elseif {[llength $tied] > 0} {
    puts "eco: $name keeps $tied tied low"
  }
}
puts "eco: spares in use: [expr {[llength $used_spares] ? $used_spares : "none"}]"

# Legalise added cells alone, with fill taken out only for them
if {[llength $added] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Drop the wires of every touched net so that the router draws them anew
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $edits] edits, [llength $touched_nets] nets to route again: $touched_nets"

# Route the open nets, keeping what is routed
# The router can stop on a pin without an access point (DRT-1231) of a net that was not touched; the wires of the
# nets it names are dropped too and the route is run again.
set drc_file $reports/eco_spare_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_file
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_file -droute_end_iter 64 \
      -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231} "$message\n$route_log"]} {
    error "eco: detailed route failed: $message"
  }
  set dropped 0
  foreach word [regexp -all -inline {[^\s'"(),:]+} "$message\n$route_log"] {
    set net "NULL"
    if {[catch {set net [[find_pin $word] getNet]}]} {
      set net [$block findNet $word]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "eco: DRT-1231 in route $attempt, wires of $dropped more nets dropped"
  if {$dropped == 0} {
    error "eco: detailed route failed and named no net to drop: $message"
  }
}
if {![file exists $drc_file]} {
  error "eco: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_file]]
puts "eco: detailed route: $violations violations"
if {$violations > 0} {
  write_db $::env(OUT)_failed.odb
  error "eco: the route left $violations violations, kept in $::env(OUT)_failed.odb"
}

# Set dont_touch again on the tie nets
foreach name [lsort -unique $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Fill again only where added cells took it out
if {[llength $added] > 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Compare the cells with the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    continue
  }
  lassign $start($name) master origin orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} { incr moved }
  unset start($name)
}
set removed [array size start]
puts "eco: cells against the start: [llength $added] added, $removed removed, $resized resized, $moved moved"

# Write the views, the netlist without fill
write_db $::env(OUT).odb
write_def $::env(OUT).def
set fillers [lsort -unique $::env(FILL_CELLS)]
write_verilog -remove_cells $fillers $::env(OUT).v
puts "eco: $::env(OUT).odb, .def and .v"

# Time the changed design on its extracted wires
read_extracted $::env(OUT).def $::env(OUT).spef
report_checks -scene SS -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco_spare_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 5 -digits 1 > $reports/eco_spare_hold.rpt
puts [format "eco: setup %s ps (SS) from %s, hold %s ps (FF) from %s" \
  [corner_slack SS max] $setup_before [corner_slack FF min] $hold_before]

# Time the paths through the changed signal nets
proc nets_slack {corner side nets} {
  set worst ""
  foreach name $nets {
    with_output_to_variable text {
      report_checks -scene $corner -path_delay $side -through [get_nets $name] -format end -digits 3
    }
    foreach line [split $text "\n"] {
      if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}
set changed_nets {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie_net $name]} {
    continue
  }
  if {[llength [get_nets -quiet $name]] != 1} {
    error "eco: the timer finds no single net $name to time"
  }
  lappend changed_nets $name
}
file delete $reports/eco_spare_changed.rpt
foreach name $changed_nets {
  report_checks -scene SS -path_delay max -through [get_nets $name] -digits 1 >> $reports/eco_spare_changed.rpt
  report_checks -scene FF -path_delay min -through [get_nets $name] -digits 1 >> $reports/eco_spare_changed.rpt
}
puts [format "eco: through the changed nets: setup %s ps (SS), hold %s ps (FF)" \
  [nets_slack SS max $changed_nets] [nets_slack FF min $changed_nets]]
