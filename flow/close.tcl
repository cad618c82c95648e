# Closing on sign-off's parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

source [file join [file dirname [info script]] .. scripts power_breakdown.tcl]

# Read both corners with the three flavours and sign-off's parasitics of each
# The parasitics come first, since the port budgets count from the mean clock
# arrival that the constraints measure when they are read.
read_timing_views
read_db $::env(CLOSE_START)
read_lef -library [lindex $cell_lefs [lsearch $vt_tags RVT]]
foreach scene $corners {
  read_spef -corner $scene $::env(CLOSE_SPEF_DIR)/[string toupper $scene].spef
}
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
lappend filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

proc report_state {label} {
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" $label \
    [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
}
report_state "routed layout"

# Take out buffers that stand between two buffers close to each other
# A buffer whose driver and only load are both buffers, within
# close_trim_span um of each other, adds a stage delay and no drive that the
# wire needs. Delay cells of the hold repair, clock cells, dont_touch cells
# and port buffers stay. The net that each removal leaves is routed anew, in
# an incremental session of its own, since a removal inside the repairs'
# session below lost the nets that it had marked (run B1, runs/runs.rst).
proc buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^BUFx} $master] && ![regexp {^(hold|clk)} [$inst getName]]}]
}
proc trim_candidate {inst span} {
  if {![buffer_cell $inst] || [$inst isDoNotTouch]} { return "" }
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  foreach net [list $in_net $out_net] {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return "" }
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set drivers {}
  set sinks 0
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    if {[$iterm isInputSignal]} { incr sinks }
  }
  if {[llength $loads] != 1 || [llength $drivers] != 1 || $sinks != 1} { return "" }
  set driver [lindex $drivers 0]
  set load [lindex $loads 0]
  if {![buffer_cell $driver] || ![buffer_cell $load]} { return "" }
  lassign [$driver getLocation] dx dy
  lassign [$load getLocation] lx ly
  if {(abs($dx - $lx) + abs($dy - $ly)) / 1000.0 > $span} { return "" }
  return $driver
}
if {[info exists close_trim_span] && $close_trim_span > 0} {
  global_route -start_incremental
  set trimmed {}
  while {1} {
    set found ""
    foreach inst [$block getInsts] {
      set driver [trim_candidate $inst $close_trim_span]
      if {$driver ne ""} {
        set found $inst
        break
      }
    }
    if {$found eq ""} { break }
    lappend trimmed "[$found getName] [[$found getMaster] getName]"
    set cell [get_cells -quiet [$found getName]]
    if {$cell eq ""} { error "no cell [$found getName] to take out" }
    remove_buffers $cell
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
  }
  global_route -end_incremental
  puts "[llength $trimmed] buffers between close buffers taken out: [join $trimmed {, }]"
  report_state "buffers taken out"
}

# List the pins over the slew or load limit, the slew limit scaled by a share
proc limit_violators {share} {
  set_max_transition [expr {$share * $::vt_slew_limit}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Swap cells to other masters and put back those that cost too much
# Each cell on a setup path left with less than the kept slack at SS goes
# back, and so does each cell on a net that the swaps took over a limit. Slew
# is held 10% inside the library's limit, for the wires that the repair below
# reroutes. Slower cells only add to hold, which the repair then sees. The
# swaps that stay are returned with each cell's master before them.
proc swap_by_slack {label targets} {
  global block db vt_setup_keep vt_rounds
  set original [dict create]
  dict for {name target} $targets {
    set inst [$block findInst $name]
    set master [$db findMaster $target]
    if {$master eq "NULL"} { error "no cell $target for $name" }
    dict set original $name [[$inst getMaster] getName]
    $inst swapMaster $master
  }
  report_state "[dict size $targets] $label"

  for {set round 1} {$round <= $vt_rounds} {incr round} {
    set reverted 0
    set ends [find_timing_paths -scenes ss -path_delay max -slack_max $vt_setup_keep \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} { continue }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $original $name]} { continue }
        [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
        dict unset original $name
        incr reverted
      }
    }
    report_state "setup round $round, $reverted cells put back"
    if {!$reverted} { break }
  }
  if {$reverted} { error "cells were still put back in the last setup round" }

  # A pin near the limit before the swaps may stay near it, but not go over
  dict for {name master} $original { [$block findInst $name] swapMaster [$db findMaster $master] }
  set near_before [limit_violators 0.9]
  set over_before [limit_violators 1.0]
  dict for {name master} $original { [$block findInst $name] swapMaster [$db findMaster [dict get $targets $name]] }
  for {set round 1} {$round <= $vt_rounds} {incr round} {
    set reverted 0
    set pins {}
    foreach pin_name [limit_violators 0.9] {
      if {$pin_name ni $near_before} { lappend pins $pin_name }
    }
    foreach pin_name [limit_violators 1.0] {
      if {$pin_name ni $over_before} { lappend pins $pin_name }
    }
    foreach pin_name [lsort -unique $pins] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} { continue }
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        set name [[sta::sta_to_db_inst [$other instance]] getName]
        if {![dict exists $original $name]} { continue }
        [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
        dict unset original $name
        incr reverted
      }
    }
    puts "limit round $round: $reverted cells put back"
    if {!$reverted} { break }
  }
  if {$reverted} { error "cells were still put back in the last limit round" }
  # Leave Liberty's own limits in force, since the SRAM pins have none
  set_max_transition 1e6 [current_design]
  report_state "kept [dict size $original] of [dict size $targets] $label"
  return $original
}
# Take the through bus's stage registers and data cells, not its clock cells
set bus {}
if {$close_vt_swaps} {
  dict for {name class} [power_classes] {
    lassign $class unit kind vt
    if {$unit ne "thru" || $kind ni {register logic "added buffer"}} { continue }
    dict set bus $name $kind
  }
}

# Size the bus's large repeaters down by slack
# Repair on the global routes buffers the bus's long nets with cells up to
# BUFx12f, which draw several times the internal power of BUFx4 at every
# beat. A smaller cell fits in the larger one's sites, but its pins differ, so
# its nets are routed again below.
set targets [dict create]
dict for {name kind} $bus {
  if {$kind ne "added buffer"} { continue }
  set master [[[$block findInst $name] getMaster] getName]
  if {[regexp {^BUFx(5|6f|8|10|12f|16f|24)_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
    dict set targets $name BUFx4_ASAP7_75t_$flavour
  }
}
set resized [swap_by_slack "large bus repeaters at BUFx4" $targets]

# Through bus to RVT by slack
set targets [dict create]
dict for {name kind} $bus {
  set master [[[$block findInst $name] getMaster] getName]
  if {[regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} target]} {
    dict set targets $name $target
  }
}
set flavoured [swap_by_slack "through-bus cells at RVT" $targets]

# Write the swaps, each with the cell's master in the routed layout
set channel [open $build_dir/bus_swaps.txt w]
puts $channel "# instance, master before, master after"
set swapped [lsort -unique [concat [dict keys $resized] [dict keys $flavoured]]]
foreach name $swapped {
  if {[dict exists $resized $name]} {
    set before [dict get $resized $name]
  } else {
    set before [dict get $flavoured $name]
  }
  puts $channel "$name $before [[[$block findInst $name] getMaster] getName]"
}
close $channel
puts "[dict size $resized] bus repeaters sized down and [dict size $flavoured] bus cells at RVT, listed in $build_dir/bus_swaps.txt"

# Repair setup where it misses, then hold, on sign-off's parasitics, with
# every placed cell held
# Only the ends that miss the margin are padded. The new cells and the nets
# that they split are estimated from placement until they are routed.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before [llength [$block getInsts]]
set final [dict create]
dict for {name master} $resized {
  set inst [$block findInst $name]
  dict set final $name [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $master]
}
global_route -start_incremental

# Size the resized cells down again inside the incremental session, and
# take the wires off their nets, so that the router routes them anew, since
# their pins moved
set rerouted [dict create]
dict for {name master} $final {
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "[dict size $rerouted] nets of the resized cells to route again"
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
  report_state "setup repaired"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $close_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental
puts "repair added [expr {[llength [$block getInsts]] - $before}] cells"
report_state "hold repaired"

# Route the changed nets
proc route_changes {} {
  set drc_report $::build_dir/6_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations: $violations"
  filler_placement $::filler_cells
  global_connect
  check_placement
  if {$violations} {
    save_stage 6_eco
    error "the router left $violations violations, listed in $drc_report"
  }
}
route_changes

# Repair slew and load on the router's extraction, in rounds
# Routing the resized cells' nets again moves some of their neighbours, and a
# detour can take one of those over a limit.
proc electrical_violations {} {
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {\(VIOLATED\)} $violators]
}
proc electrical_violators {} {
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "no pin $name of the violation report" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  read_spef $build_dir/6_eco.spef
  set electrical [electrical_violations]
  puts "round $round: $electrical slew and load violations on the router's extraction"
  if {!$electrical} { break }
  set violators [electrical_violators]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design
  # Route the violators' nets anew, since repair finds nothing to change on a
  # net that only the router's detour takes over the limit
  foreach net $violators {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "round $round: [llength $violators] nets over a limit to route again"
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
  global_route -end_incremental
  route_changes
}
if {$electrical} { error "slew or load violations are left after $eco_rounds rounds" }
save_stage 6_eco

# Report timing on the router's extraction
puts "slew, load and fanout after closing, on the router's extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene $corners {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
