# Placement picture of the layout with spares

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the whole die, so that a point in um maps straight onto the image
set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] \
  [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
