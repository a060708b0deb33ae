# Partition abstract

source [file dirname [info script]]/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
read_rc
estimate_parasitics -placement

# Write the timing view of this session's corner
if {$::env(LIBERTY) ne ""} {
  write_timing_model -library_name obe_partition_$lib_corner $::env(LIBERTY)
}

# Write the layout view once, every layer in use closed over the die
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
