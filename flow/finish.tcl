# Final layout and views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set ::clock_tree_built 1
# The last stage before the views, the eco stage unless FINISH_STAGE names another
open_stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "6_eco"}]
set final $build_dir/$design.final

# Write the layout and the netlist without fill and taps
# A layout with RVT cells also holds RVT fill beside them.
if {"RVT" in $vt_tags} {
  lappend filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $final.v
puts "wrote $final.odb, .def and .v"

# Merge the cell layouts into the stream
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set command [list $python [file join [file dirname [info script]] gds.py] \
  --def $final.def --top $design --tech $layer_map --out $build_dir/$design.gds \
  --allow-empty $empty_cells]
foreach lef $lefs { lappend command --lef $lef }
foreach gds $cell_gds { lappend command --gds $gds }
puts [exec {*}$command 2>@1]
