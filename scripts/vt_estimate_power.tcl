# Power after threshold-voltage swaps

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] power_breakdown.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Read the typical views of all three flavours
foreach vt {LVT SLVT RVT} {
  foreach group $lib_groups {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt TT]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Swap, then load constraints and the extracted wires
set classes [power_classes]
vt_swap $classes $::env(ESTIMATE_RULES)
set clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ESTIMATE_SPEF)

# Report standard-cell power of each bench run
set cells [get_cells -filter "ref_name !~ fakeram*"]
set corner [sta::cmd_corner]
foreach run {idle partial workload} {
  read_saif -scope $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_ACTIVITY)/$run.saif
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [sta::instance_power $cell $corner] 3]}]
  }
  puts [format "estimate %s: %s %.3f mW" $::env(ESTIMATE_RULES) $run [expr {$total * 1e3}]]
}
