# Repair on the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set ::clock_tree_built 1
open_stage 5_route
set_wire_rc -clock -layer $clock_wire_layer

# Time the routed wires
# The margins of the global-route repair left a few long nets over the slew
# limit once the real wires were extracted, so repair them on that extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_before.spef
read_spef $build_dir/6_eco_before.spef
puts "slew, load and fanout before the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take out the fill first, since a locked filler cell stays in its sites
remove_fillers

# Keep every cell in place but those the repair adds or resizes
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair slew, load and fanout, then hold
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental

# Route the changed nets
set drc_report $build_dir/6_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations after the repair: $violations"

# Fill the rows and join the supplies
filler_placement $filler_cells
global_connect
check_placement
save_stage 6_eco
if {$violations} {
  error "the router left $violations violations, listed in $drc_report"
}

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
puts "slew, load and fanout after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene $corners {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
