# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# Show cells and macros, with only the chosen layers
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible [expr {$layer in $::env(IMAGE_LAYERS)}]
}
gui::set_display_controls "Instances/Physical/*" visible false

# Shade cell density, since cells under a pixel are not drawn
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Frame the die
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
  [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
