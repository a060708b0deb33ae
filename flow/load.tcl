# Libraries and settings shared by every stage

set_thread_count $::env(THREADS)

# Read the kit's views
proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}

# Read Liberty of one corner
set lib_corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
foreach lib $::env(LIBS_$lib_corner) {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}

# Micron to database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a length in microns down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Write a checkpoint and its DEF
proc write_checkpoint_files {stem} {
  write_db $stem.odb
  write_def $stem.def
  puts "checkpoint: $stem"
}

# Wire estimates; the kit gives M8 and M9 no resistance, which stops grid analysis
proc read_rc {} {
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# An unused spare: named as a spare, and driving no pin but other spares' (a group's tie drives its group)
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![string match spare_* [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}
