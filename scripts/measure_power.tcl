# Power of the bench runs

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
set db_file $::env(POWER_DB)

# Write the netlist for simulation, without taps and fill
if {[info exists ::env(POWER_NETLIST)]} {
  read_db $db_file
  write_verilog -remove_cells [concat $tap_master $filler_cells] $::env(POWER_NETLIST)
  exit
}

# Read the typical views
foreach vt $vt_tags {
  foreach group $lib_groups {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt TT]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $db_file

# Load constraints and parasitics
set routed [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""}]
set clock_tree_built $routed
read_sdc $sdc_file
if {$routed} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Class the cells by unit and kind
source [file join [file dirname [info script]] power_breakdown.tcl]
set classes [power_classes]
puts "classed [dict size $classes] cells"

# Report each run
set report_dir $::env(POWER_REPORTS)
set macros [get_cells -filter "ref_name =~ fakeram*"]
foreach {run saif} $::env(POWER_RUNS) {
  puts "run $run: activity from $saif"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  report_power
  report_power -format json > $report_dir/$run.json
  report_power -instances [get_cells -filter "ref_name !~ fakeram*"] -highest_power_instances 20
  power_breakdown $classes $run $report_dir/$run.units.csv

  # Record the clock activity of each SRAM, which counts its accesses
  set sram_file [open $report_dir/$run.sram w]
  foreach macro $macros {
    set activity [get_property [get_pins -of_objects $macro -filter "name == clk"] activity]
    puts $sram_file "[get_full_name $macro] [get_property $macro ref_name] [lindex $activity 0]"
  }
  close $sram_file
}
