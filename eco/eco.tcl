# Release 1.2 ECO on the finished layout of run R6

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]

# Open R6's final database with the RVT views beside its own
set ::clock_tree_built 1
read_timing_views
read_db $::env(ECO_START)
read_lef -library [lindex $cell_lefs [lsearch $vt_tags RVT]]
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Gaps beside RVT cells take RVT fill
lappend filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# Swap the listed cells in place
# Each line names an instance, its master in R6 and its master here. The
# flavours share footprints and pins, so no wire changes.
set channel [open $::env(ECO_SWAPS)]
set swapped 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  if {[llength $line] != 3} { error "unreadable swap line: $line" }
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in $::env(ECO_START)" }
  if {[[$inst getMaster] getName] ne $before} { error "$name is [[$inst getMaster] getName], not $before" }
  set master [$db findMaster $after]
  if {$master eq "NULL"} { error "no cell $after for $name" }
  $inst swapMaster $master
  incr swapped
}
close $channel
puts "swapped $swapped cells"

# Check the result on the router's extraction, and repair it if needed
proc electrical_violations {} {
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {\(VIOLATED\)} $violators]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_before.spef
read_spef $build_dir/6_eco_before.spef
set electrical [electrical_violations]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "after the swaps: %d slew and load violations, setup %.1f ps, hold %.1f ps" $electrical $setup $hold]

# Repair slew and load, then hold, with every cell of R6 locked in its place
# The repair runs only where the swaps left a miss, so that a clean swap
# changes no wire and no placement.
set drc_report $build_dir/6_eco_drc.rpt
if {$electrical || $setup < 0 || $hold < 0} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  if {$electrical} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "router violations: $violations"
  filler_placement $filler_cells
  global_connect
  check_placement
  if {$violations} {
    save_stage 6_eco
    error "the router left $violations violations, listed in $drc_report"
  }
}
save_stage 6_eco

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
puts "slew, load and fanout after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene $corners {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
