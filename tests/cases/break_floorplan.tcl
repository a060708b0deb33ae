# Broken partition floorplan

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]

# Turn the first bank so its pins face west, into its neighbour
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank[^0-9]*0} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "broken: [$inst getName] turned to R0"
  }
}

# Move one port to the west edge
set bterm [$block findBTerm disp_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set length [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 [$box yMin] $length [$box yMax]
$bpin setPlacementStatus "FIRM"
puts "broken: disp_valid moved to the west edge"

# Start the ring chain on a synchroniser's first stage
set first_stage ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp {ring_node.*sync.*stage1} [$inst getName]]} {
    set first_stage $inst
    break
  }
}
set chain_input [[$block findBTerm "scan_in\[2\]"] getNet]
foreach iterm [$chain_input getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    set chain_input [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$chain_input getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
[$first_stage findITerm SI] disconnect
[$first_stage findITerm SI] connect $chain_input
puts "broken: chain 2 starts on [$first_stage getName]"

write_def $::env(OUT)
