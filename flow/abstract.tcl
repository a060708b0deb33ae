# Block abstract

source [file dirname [info script]]/load.tcl
read_db $::env(IN).odb

# A routed partition is timed with its built tree and extracted wires, so that the view carries the clock's
# insertion delay and the real arcs; a placed one with ideal clocks and estimated wires
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
read_rc
if {$routed} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing view of this session's corner
if {$::env(LIBERTY) ne ""} {
  write_timing_model -library_name $::env(LIBRARY)_$lib_corner $::env(LIBERTY)
}

# Write the layout view once, every layer in use closed over the die
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
