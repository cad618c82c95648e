# Routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set ::clock_tree_built 1
open_stage 4_cts
set_wire_rc -clock -layer $clock_wire_layer

# Route globally
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
puts "setup and hold on global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repaired.rpt

# Repair antennas where the technology has rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr antenna_rules }
}
puts "$antenna_rules layers with antenna rules"
if {$antenna_rules} {
  repair_antennas
}

# Report timing on the global routes
estimate_parasitics -global_routing
foreach scene $corners {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
report_tns -max -digits 1
report_tns -min -digits 1

# Route in detail
# Each further call starts from the wires of the last, so call again while the
# count of violations falls.
set drc_report $build_dir/5_route_drc.rpt
set violations -1
for {set call 1} {$call <= $router_calls} {incr call} {
  detailed_route -output_drc $drc_report -verbose 1
  set last $violations
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations after call $call: $violations"
  if {$violations == 0 || ($last >= 0 && $violations >= $last)} break
}

# Fill the rows and join the supplies
filler_placement $filler_cells
global_connect
check_placement
report_wire_length -summary
save_stage 5_route
if {$violations} {
  error "the router left $violations violations, listed in $drc_report"
}

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
foreach scene $corners {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

