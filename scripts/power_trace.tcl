# Power of some units' cells by kind and source signal

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] power_breakdown.tcl]

# Read the typical views, the layout and its parasitics
foreach vt $vt_tags {
  foreach group $lib_groups {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt TT]
  }
}
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(TRACE_DB)
set clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(TRACE_SPEF)
set block [ord::get_db_block]
set classes [power_classes]
set corner [sta::cmd_corner]

# Name the source of a cell: the first cell behind its first input that is
# not a buffer, with bit and slice numbers taken out
proc trace_source {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    lassign [trace_back [$iterm getNet]] kind source
    if {$kind eq "cell"} {
      set name [string map {\\ {}} [$source getName]]
      if {[regexp {^_\d+_$} $name]} { return "logic without a unit name" }
      return [regsub -all {\[\d+\]} [regsub {\$.*} $name {}] {[]}]
    }
    return "$kind $source"
  }
  return "none"
}

# Sum internal and switching power by kind and source for each run
set pattern $::env(TRACE_UNITS)
foreach {run saif} $::env(TRACE_RUNS) {
  read_saif -scope $::env(TRACE_SCOPE) $saif
  set sums [dict create]
  foreach cell [get_cells *] {
    set key [string map {\[ \\[ \] \\]} [get_full_name $cell]]
    if {![dict exists $classes $key]} { continue }
    lassign [dict get $classes $key] unit kind vt
    if {![regexp $pattern $unit]} { continue }
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    set group [list $kind [trace_source [$block findInst $key]] $unit]
    if {![dict exists $sums $group]} { dict set sums $group {0 0 0} }
    lassign [dict get $sums $group] count sum_internal sum_switching
    dict set sums $group [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}]]
  }
  set channel [open $::env(TRACE_OUT)/$run.csv w]
  puts $channel "run,kind,source,unit,cells,internal_mw,switching_mw"
  dict for {group values} $sums {
    lassign $group kind source unit
    lassign $values count internal switching
    puts $channel [format "%s,%s,%s,%s,%d,%.5f,%.5f" $run $kind $source $unit $count [expr {1e3 * $internal}] [expr {1e3 * $switching}]]
  }
  close $channel
  puts "wrote $::env(TRACE_OUT)/$run.csv with [dict size $sums] groups"
}
