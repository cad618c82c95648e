# Repair on the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set ::clock_tree_built 1
open_stage 5_route
set_wire_rc -clock -layer $clock_wire_layer

# Count the slew and load violations on the present parasitics
proc electrical_violations {} {
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {\(VIOLATED\)} $violators]
}

# Take out the fill first, since a locked filler cell stays in its sites
remove_fillers
define_process_corner -ext_model_index 0 X
set drc_report $build_dir/6_eco_drc.rpt
set violations 0

# Repair on extracted wires, in rounds
# The margins of the global-route repair leave a few long nets over the slew
# limit once the real wires are extracted, and a net that the router detours
# can go over again after a repair, so each round extracts the routed layout
# anew. A round with nothing to mend ends the stage.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_eco_before.spef
  read_spef $build_dir/6_eco_before.spef
  set electrical [electrical_violations]
  set hold [expr {[worst_slack -min] < 0}]
  puts "round $round: $electrical slew and load violations, worst hold slack [format %.1f [worst_slack -min]] ps"
  if {!$electrical && !$hold} break

  # Keep every cell in place but those the repair adds or resizes
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Repair slew, load and fanout, then hold
  # The slew and load repair is repeated, since a buffer that it adds on a
  # long wire can leave the wire beyond it over the limit.
  global_route -start_incremental
  for {set pass 1} {$pass <= 3 && [electrical_violations]} {incr pass} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
  global_route -end_incremental

  # Route the changed nets
  detailed_route -output_drc $drc_report -verbose 1
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations after round $round: $violations"
  if {$violations} break
}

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
