# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock net back through buffers and gates to its port
proc clock_port {net} {
  global clock_port_cache
  set start $net
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[info exists clock_port_cache($net)]} {
      set clock_port_cache($start) $clock_port_cache($net)
      return $clock_port_cache($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_port_cache($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_port_cache($start) ""
  return ""
}

# Trace a data net back through buffers to the flop or port that drives it
proc data_source {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 16} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
      return [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Sort the scan flops into clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan flop [$inst getName] has a clock that reaches no port"
  }
  set domain($inst) $port
  lappend members($port) $inst
}
foreach port [array names members] {
  puts "scan: domain $port has [llength $members($port)] flops"
}

# Mark synchroniser first stages: by name, or data from a port or from another domain
set first_stage {}
set scan_ports {scan_in scan_en test_mode}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  set name [string map {\\ ""} [$inst getName]]
  set first [regexp {sync.*stage1} $name]
  if {[lindex $source 0] eq "port"} {
    regexp {^[a-z_]+} [lindex $source 1] base
    if {$base ni $scan_ports && [string match *sync* $name]} {
      set first 1
    }
  } elseif {[lindex $source 0] eq "flop"} {
    if {$domain([lindex $source 1]) ne $domain($inst)} {
      set first 1
    }
  }
  if {$first} {
    dict set first_stage $inst 1
  }
}
puts "scan: [dict size $first_stage] synchroniser first stages kept off the chain ends"

# Order a domain in a serpentine of rows, starting at the port corner
proc serpentine {insts strip start_east} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $strip}]
    set east [expr {($row % 2 == 0) == $start_east}]
    lappend keyed [list $row [expr {$east ? -$x : $x}] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Move a synchroniser first stage away from a chain end
proc clear_ends {chain first_stage} {
  set length [llength $chain]
  foreach end [list 0 [expr {$length - 1}]] {
    if {![dict exists $first_stage [lindex $chain $end]]} { continue }
    set step [expr {$end == 0 ? 1 : -1}]
    for {set other [expr {$end + $step}]} {$other >= 0 && $other < $length} {incr other $step} {
      if {![dict exists $first_stage [lindex $chain $other]]} {
        set held [lindex $chain $end]
        lset chain $end [lindex $chain $other]
        lset chain $other $held
        break
      }
    }
  }
  return $chain
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Put a port buffer on the core edge next to its pin, for detailed placement to legalise
proc place_beside_pin {buffer port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Build the chains, each domain split into its share of scan ports
set core [$block getCoreArea]
set strip [expr {[dbu 4.32]}]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]
set chain_summary {}
foreach {port_list domain_port} $::env(SCAN_CHAINS) {
  if {![info exists members($domain_port)]} {
    error "no scan flops on $domain_port for chains $port_list"
  }
  set order [serpentine $members($domain_port) $strip $::env(SCAN_START_EAST)]
  set count [llength $port_list]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set chain_index [lindex $port_list $part]
    # Take every count-th flop, out along half of them and back along the rest, so both ends lie by the ports
    set outward {}
    set inward {}
    set step 0
    for {set i $part} {$i < $total} {incr i $count} {
      if {$step % 2 == 0} {
        lappend outward [lindex $order $i]
      } else {
        lappend inward [lindex $order $i]
      }
      incr step
    }
    set chain [clear_ends [concat $outward [lreverse $inward]] $first_stage]

    # Feed the chain from its scan input through a buffer beside its pin
    set in_net [port_net "scan_in\[$chain_index\]"]
    set previous [odb::dbNet_create $block "scan_in_${chain_index}_buffered"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain_index}_buffer"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $previous
    place_beside_pin $buffer "scan_in\[$chain_index\]"
    foreach inst $chain {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Give the scan output a net of its own, dropping a tie left without loads
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
          foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
              odb::dbInst_destroy $driver
            }
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain_index}_net"]
    $out_port connect $out_net

    # Drive the scan output through a buffer beside its pin
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain_index}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_beside_pin $buffer "scan_out\[$chain_index\]"

    set head [string map {\\ ""} [[lindex $chain 0] getName]]
    set tail [string map {\\ ""} [[lindex $chain end] getName]]
    puts "scan: chain $chain_index on $domain_port, [llength $chain] flops, $head .. $tail"
    lappend chain_summary $chain_index $domain_port [llength $chain]
  }
}

# Buffer scan_en as a tree, clustering its loads by location
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$dx > $dy ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set tree_master [$db findMaster $::env(SCAN_EN_BUFFER)]
set level 0
while {[llength $loads] > $::env(SCAN_EN_FANOUT)} {
  set next {}
  set index 0
  foreach group [split_by_location $loads $::env(SCAN_EN_FANOUT)] {
    set name "scan_en_tree_${level}_${index}"
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable_net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {min($x, [$core xMax] - [$tree_master getWidth])}] \
      [expr {min($y, [$core yMax] - [$tree_master getHeight])}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan: scan_en tree level $level, $index buffers"
  set loads $next
  incr level
}
global_connect
