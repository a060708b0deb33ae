# Scan flop swap

source [file dirname [info script]]/load.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Replace each plain flop by its scan twin, keeping name, place and nets
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable_net
  # Hold the shift input on the flop's own output until the chains are stitched
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}_scan_qn"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins"
if {[llength $kept] > 0} {
  puts "scan: [llength $kept] sequential cells without a scan twin"
  foreach item [lrange $kept 0 19] { puts "  $item" }
}

global_connect
write_checkpoint_files $::env(OUT)
