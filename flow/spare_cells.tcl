# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set group_variables {obe_partition PART_SPARE_GROUPS obe_engine ENGINE_SPARE_GROUPS}
if {[info exists ::env(SPARE_GROUPS)]} {
  set groups $::env(SPARE_GROUPS)
} elseif {[dict exists $group_variables $level] && [info exists ::env([dict get $group_variables $level])]} {
  set groups $::env([dict get $group_variables $level])
} else {
  error "spares: no group count for $level; set its *_SPARE_GROUPS in flow/config.mk, 0 for none"
}

# Kinds of a group, by name suffix and cell
# The kit has no two-input mux, so the AO22 serves as one with the group's inverter giving the inverted select.
set kinds {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

if {$groups <= 0} {
  puts "spares: none for $level"
  return
}

# Count the placed standard cells in a grid of bins over the core
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(sqrt(2.0 * $groups * $core_width / $core_height)))}]
set rows [expr {max(1, round(2.0 * $groups / $columns))}]
set bin_width [expr {$core_width / $columns}]
set bin_height [expr {$core_height / $rows}]
array set bin_count {}
array set bin_x {}
array set bin_y {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_width))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin_height))}]
  set bin [expr {int($row) * $columns + int($column)}]
  if {![info exists bin_count($bin)]} {
    set bin_count($bin) 0
    set bin_x($bin) 0.0
    set bin_y($bin) 0.0
  }
  incr bin_count($bin)
  set bin_x($bin) [expr {$bin_x($bin) + $x}]
  set bin_y($bin) [expr {$bin_y($bin) + $y}]
  incr logic_cells
}
if {$logic_cells == 0} {
  error "spares: no placed cells to share the groups out by"
}

# Share the groups out by cell count, largest remainder first
set share [expr {double($logic_cells) / $groups}]
set given 0
set remainders {}
foreach bin [array names bin_count] {
  set exact [expr {$bin_count($bin) / $share}]
  set bin_groups($bin) [expr {int($exact)}]
  incr given $bin_groups($bin)
  lappend remainders [list $bin [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $groups} { break }
  incr bin_groups([lindex $item 0])
  incr given
}

# Build each group at its bin's centre of cells, tied low, for the placer to legalise
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set spare_cells 0
foreach bin [lsort -integer [array names bin_groups]] {
  set centre_x [expr {round($bin_x($bin) / $bin_count($bin))}]
  set centre_y [expr {round($bin_y($bin) / $bin_count($bin))}]
  for {set copy 0} {$copy < $bin_groups($bin)} {incr copy} {
    set prefix "spare_${group}"
    set net [odb::dbNet_create $block "${prefix}_tie_net"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    [$tie findITerm L] connect $net
    set group_cells [list $tie]
    foreach {kind cell} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_${kind}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend group_cells $inst
    }

    # Lay the group out in one row, two rows apart from the bin's other groups
    set x [expr {$centre_x - [dbu 2.0]}]
    set y [expr {$centre_y + (($copy % 2) ? 1 : -1) * (($copy + 1) / 2) * 2 * $row_height}]
    foreach inst $group_cells {
      set width [[$inst getMaster] getWidth]
      set place_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set place_y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
    }

    # Keep repair off the gates, the tie and its net
    # The flop stays free, because the tree builder stops on a dont_touch flop (ODB-0370). Its clock pin is tied, so
    # it joins no tree, and it was made after stitching, so it is on no scan chain.
    foreach inst $group_cells {
      if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
    incr spare_cells [llength $group_cells]
    incr group
  }
}
global_connect
puts [format "spares: %d groups, %d cells (ties included) beside %d placed cells, %.2f%% of the logic, %dx%d bins" \
  $group $spare_cells $logic_cells [expr {100.0 * $spare_cells / $logic_cells}] $columns $rows]
