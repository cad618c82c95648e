# Through-bus cells to RVT by slack

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
source [file join [file dirname [info script]] .. scripts power_breakdown.tcl]

# Slack that a swapped cell's paths keep, in ps, against sign-off's parasitics
set setup_keep 25
set hold_keep 5
set rounds 12
# The library's output slew limit, ps
set slew_limit 320

# Read both corners with the three flavours and sign-off's parasitics of each
read_timing_views
read_db $::env(SELECT_DB)
read_lef -library [lindex $cell_lefs [lsearch $vt_tags RVT]]
# The parasitics come first, since the port budgets count from the mean clock
# arrival that the constraints measure when they are read
foreach scene $corners {
  read_spef -corner $scene $::env(SELECT_SPEF_DIR)/[string toupper $scene].spef
}
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Report the state before any swap
proc report_state {label} {
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" $label \
    [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
}
report_state "R6"

# Take the through bus's stage registers and data cells, not its clock cells
set candidates {}
dict for {name class} [power_classes] {
  lassign $class unit kind vt
  if {$unit ne "thru" || $kind ni {register logic "added buffer"}} { continue }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master]} { continue }
  lappend candidates [list $inst $master]
}
puts "candidates: [llength $candidates] cells"

# Swap them all
set original [dict create]
foreach candidate $candidates {
  lassign $candidate inst master
  regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} target
  set target_master [$db findMaster $target]
  if {$target_master eq "NULL"} { error "no cell $target for [$inst getName]" }
  $inst swapMaster $target_master
  dict set original [$inst getName] $master
}
report_state "all swapped"

# Put back the swapped cells on each path that misses the kept slack
# Each round takes the worst path of every missing endpoint at SS (setup)
# and FF (hold), since a path loses slack only through the cells on it.
for {set round 1} {$round <= $rounds} {incr round} {
  set reverted 0
  foreach {scene delay keep} [list ss max $setup_keep ff min $hold_keep] {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -slack_max $keep \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} { continue }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set inst_name [$inst getName]
        if {![dict exists $original $inst_name]} { continue }
        $inst swapMaster [$db findMaster [dict get $original $inst_name]]
        dict unset original $inst_name
        incr reverted
      }
    }
  }
  report_state "round $round, $reverted cells put back"
  if {!$reverted} { break }
}
if {$reverted} { error "cells were still put back in the last round" }

# List the pins over the slew or load limit
# Slew is held 10% inside the library's limit, since the router's extraction
# gives the bus's wires more capacitance than sign-off's.
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
set_max_transition [expr {0.9 * $slew_limit}] [current_design]

# Put back the swapped cells on each net that a swap took near a limit
foreach inst_name [dict keys $original] {
  set inst [$block findInst $inst_name]
  $inst swapMaster [$db findMaster [dict get $original $inst_name]]
}
set before [limit_violators]
foreach inst_name [dict keys $original] {
  set inst [$block findInst $inst_name]
  regsub {_ASAP7_75t_(SL|L)$} [dict get $original $inst_name] {_ASAP7_75t_R} target
  $inst swapMaster [$db findMaster $target]
}
puts "pins near a limit: [llength $before] in R6"
for {set round 1} {$round <= $rounds} {incr round} {
  set reverted 0
  foreach name [limit_violators] {
    if {$name in $before} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set inst [sta::sta_to_db_inst [$other instance]]
      set inst_name [$inst getName]
      if {![dict exists $original $inst_name]} { continue }
      $inst swapMaster [$db findMaster [dict get $original $inst_name]]
      dict unset original $inst_name
      incr reverted
    }
  }
  puts "limit round $round: $reverted cells put back"
  if {!$reverted} { break }
}
if {$reverted} { error "cells were still put back in the last limit round" }
report_state "swaps kept"

# Write the swaps that remain
set channel [open $::env(SELECT_OUT) w]
puts $channel "# Through-bus cells at RVT, written by eco/select_vt.tcl on run R6 with sign-off's parasitics"
puts $channel "# instance R6 master ECO master"
foreach name [lsort [dict keys $original]] {
  set inst [$block findInst $name]
  puts $channel "$name [dict get $original $name] [[$inst getMaster] getName]"
}
close $channel
puts "wrote [dict size $original] swaps of [llength $candidates] candidates to $::env(SELECT_OUT)"
