# Extraction of a routed level

# The router's own extractor reads about 9% more capacitance than the sign-off's extractor on the same wires, most
# of it on M2 and on short nets. The flow therefore extracts each routed stage from its DEF in OpenROAD, with the
# kit's rules and via resistances, as the sign-off does.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Give the cut layers the kit's via resistance
# The technology LEF has none, and the kit's wire settings give them in kilohms.
set tech [ord::get_db_tech]
set cuts 0
set handle [open $::env(SET_RC_TCL)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "no via resistance in $::env(SET_RC_TCL)"
}

# Extract with the rules' first model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "extract: $::env(SPEF) from $::env(DEF), $cuts cut layers with resistance"
