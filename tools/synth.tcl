# Synthesis of the LoRA delta unit

lassign $argv top out_dir lib_dir lanes threads
set sources [lrange $argv 5 end]
set here [file dirname [file normalize [info script]]]
set sdc_file [file join [file dirname $here] constraints func.sdc]
file mkdir $out_dir
puts "synthesis: $top at LANES=$lanes from [llength $sources] sources, $threads threads"

set_thread_count $threads

# Read the slow-corner cells, then the macros
# The first library sets the time unit, so the macro views (in ns) are read last.
read_liberty [lsort [glob -directory $lib_dir asap7sc7p5t_*_SS_*.lib]]
read_liberty [list [file join $lib_dir fakeram_256x64.lib] [file join $lib_dir fakeram_256x128.lib]]

# Bar cells that the layout cannot use
# Every flop must be a DFFHQN, because the layout swaps it for an SDFH scan
# flop. DFFHQx4 has no scan twin, and the other flops and latches have no
# place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Read the design
read_rtl -top $top -parameter LANES=$lanes $sources

# Keep every register under its own name and polarity
# The sign-off register check pairs flops by name and cannot follow merged
# or inverted registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep unit borders for the counts only
# Logic is still optimized across them, and the netlist is written flat.
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Count port delays from the registers' clock
# Sign-off counts port budgets from the mean clock arrival at the registers.
# Without a latency the estimate would count them from the clock source and
# take the tree's depth from every output path.
set_clock_latency 0 [all_clocks]

# Build
puts "synthesis: building"
synthesize -effort high -stages [file join $out_dir stages]

# Write the netlist and the equivalence reference
set netlist [file join $out_dir $top.v]
write_netlist -flat -paths $netlist
write_reference -findings [file join $out_dir $top.ref.found] [file join $out_dir $top.ref.v]
write_register_record -flat [file join $out_dir $top.registers.tsv]
puts "synthesis: wrote $netlist"

# Write the equivalence job
# The checker runs in the folder above this one, with scan_en held at 0.
set base [file dirname [file normalize $out_dir]]
proc below {base path} {
  string range [file normalize $path] [expr {[string length $base] + 1}] end
}
set libraries [lmap lib [concat [lsort [glob -directory $lib_dir asap7sc7p5t_*_SS_*.lib]] [glob -directory $lib_dir fakeram_*.lib]] {
  format '%s' [below $base $lib]
}]
set reference [below $base [file join $out_dir $top.ref.v]]
set job [open [file join $out_dir $top.equiv.yaml] w]
puts $job "input_paths:"
puts $job "  - \['$reference', '$reference.boxes'\]"
puts $job "  - \['[below $base $netlist]', '$reference.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['[below $base [file join $out_dir stages]]'\]"
puts $job "report_json: '[below $base [file join $out_dir $top.equiv.json]]'"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
close $job

# Report results, paths and cells
report_results > [file join $out_dir $top.results.txt]
report_estimate -path_count 4 > [file join $out_dir $top.estimate.txt]
report_checks -path_count 10 -group_path_count 10 > [file join $out_dir $top.paths.txt]
report_checks -path_count 10 -format end > [file join $out_dir $top.endpoints.txt]
report_cell_usage -flat > [file join $out_dir $top.usage.txt]

# Report the macro read paths
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macro_cells]} {
  report_checks -from $macro_cells -path_count 4 > [file join $out_dir $top.macro_paths.txt]
}

# Count cells by unit and by threshold voltage
# Queries name kept module instances with a slash, so a unit is the path up to
# the first slash (lane[3].unit, act_buffer). Cells of the top have none.
set total 0
set flops 0
set gates 0
set macros 0
set slvt 0
array set unit_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set type [get_property $cell ref_name]
  incr total
  if {[string match fakeram* $type]} {
    incr macros
  } elseif {[string match DFF* $type]} {
    incr flops
  } elseif {[string match ICG* $type]} {
    incr gates
  }
  if {[string match *_SL $type]} {
    incr slvt
  }
  set path [split $name /]
  if {[llength $path] == 1} {
    incr unit_cells(top)
  } else {
    incr unit_cells([lindex $path 0])
  }
}

set standard [expr {$total - $macros}]
set report [open [file join $out_dir $top.units.txt] w]
puts $report "design $top LANES $lanes"
puts $report [format "%-32s %8d" "cells" $total]
puts $report [format "%-32s %8d" "standard cells" $standard]
puts $report [format "%-32s %8d" "macros" $macros]
puts $report [format "%-32s %8d" "flops" $flops]
puts $report [format "%-32s %8d" "clock gates" $gates]
puts $report [format "%-32s %8d" "SLVT cells" $slvt]
puts $report [format "%-32s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt / max(1, $standard)}]]
puts $report [format "%-32s %8.4f" "worst slack, ideal clocks (ps)" [worst_slack -max]]
puts $report ""
puts $report [format "%-32s %8s" unit cells]
foreach unit [lsort -dictionary [array names unit_cells]] {
  puts $report [format "%-32s %8d" $unit $unit_cells($unit)]
}
close $report
puts "synthesis: $total cells, $flops flops, $slvt SLVT, worst slack [worst_slack -max] ps"
