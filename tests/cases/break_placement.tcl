# Broken partition placement

read_db $::env(IN).odb
set block [ord::get_db_block]

# Slide the second bank onto the first
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank[^0-9]*([0-9])} [$inst getName] -> index]} {
    set bank($index) $inst
  }
}
$bank(1) setPlacementStatus PLACED
$bank(1) setLocation {*}[$bank(0) getLocation]
$bank(1) setPlacementStatus FIRM
puts "broken: [$bank(1) getName] moved onto [$bank(0) getName]"

# Take one cell off its supply
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "broken: [$inst getName] VDD disconnected"
    break
  }
}

write_db $::env(OUT).odb
