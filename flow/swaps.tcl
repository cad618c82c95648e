# Flavour swaps on the closed layout
#
# The flavours of a cell share its outline and pins, so this stage changes no
# wire. It makes two changes and extracts the routed layout again for the
# slack gate and the power runs.
#
# 1. The through bus's stage 1 registers are asked for 18 ps of early clock
# (flow/cts.tcl; specification, section Timing budgets), and the tree adds a
# lead of its own at the west strip, where the trunk to the slice gates is
# shorter than to the rest of the core. On run R12 these registers arrived
# 26.3 to 34.6 ps ahead of the mean at SS, past the specification's 30 ps.
# The clock buffers that drive them, and no other cell, take the slower
# flavour: the buffers behind each stage-1 slice gate and the buffer that
# clocks the stage-1 valid register.
#
# 2. The feeder's inputs are padded for hold with delay cells, and on R12
# the worst of them kept -0.4 ps of setup at SS on the router's extraction.
# On each feeder input path under feed_setup_keep at SS, the delay cells take
# the faster flavour one at a time from the register back, while hold at FF
# on every path through the cell keeps feed_hold_keep.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

read_timing_views
read_db $::env(SWAPS_START)
read_lef -library [lindex $cell_lefs [lsearch $vt_tags RVT]]
# The closing stage's extraction at both corners, ahead of the constraints,
# which measure the mean clock arrival that the port budgets count from
foreach scene $corners { read_spef -corner $scene $::env(SWAPS_SPEF) }
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# The buffers on the gated clock of each stage-1 slice gate
set cells {}
foreach gate [get_cells $bus_stage1_gate_pattern] {
  set inst [$block findInst [get_full_name $gate]]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} { lappend cells $load }
  }
}

# The buffer that clocks the stage-1 valid register, which must clock it alone
foreach register [get_cells $bus_stage1_valid_pattern] {
  set net [[[$block findInst [get_full_name $register]] findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "the clock of [get_full_name $register] does not come from a buffer"
  }
  set sinks [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
  if {$sinks != 1} { error "the clock buffer of [get_full_name $register] drives $sinks pins" }
  lappend cells [$driver getInst]
}
if {[llength $cells] != $bus_stage1_clock_cells} {
  error "found [llength $cells] stage-1 clock buffers, expected $bus_stage1_clock_cells"
}

# Swap each to the same cell in the slower flavour, before the feeder's
# swaps, which time against the clock that this sets
set swapped {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  set flavour [regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$bus_stage1_clock_flavour"]
  set master [$db findMaster $flavour]
  if {$master eq "NULL"} { error "no cell $flavour for [$inst getName]" }
  if {$flavour eq $name} continue
  $inst swapMaster $master
  lappend swapped "[$inst getName] $name"
}
puts "[llength $swapped] of [llength $cells] stage-1 clock buffers to $bus_stage1_clock_flavour:"
foreach line $swapped { puts "  $line" }

# Feeder inputs, timed after the clock swaps
load_constraints
proc path_slack {delay scene args} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args] 0]
  if {$path eq ""} { error "no path $args at $scene" }
  return [get_property $path slack]
}
set feed_swaps {}
set feed_paths [find_timing_paths -from [get_ports $feed_swap_ports] -path_delay max -scenes ss \
  -group_path_count 10000 -endpoint_path_count 1 -slack_max $feed_setup_keep]
puts "[llength $feed_paths] feeder input paths under $feed_setup_keep ps of setup at SS"
foreach path $feed_paths {
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set before [get_property $path slack]
  set delay_cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match $feed_swap_cells [get_property $cell ref_name]]} {
      set delay_cells [linsert $delay_cells 0 [get_full_name $cell]]
    }
  }
  set setup $before
  foreach name $delay_cells {
    if {$setup >= $feed_setup_keep} break
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set master [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $old "_ASAP7_75t_$feed_swap_flavour"]]
    if {$master eq "NULL"} { error "no faster flavour of $old for $name" }
    $inst swapMaster $master
    set hold [path_slack min ff -through [get_pins $name/Y]]
    if {$hold < $feed_hold_keep} {
      $inst swapMaster [$db findMaster $old]
      break
    }
    set setup [path_slack max ss -to $endpoint]
    lappend feed_swaps "$name $old"
  }
  puts [format "  %s: setup at SS %.1f -> %.1f ps, hold at FF %.1f ps" $endpoint_name $before $setup \
    [path_slack min ff -to $endpoint]]
}
puts "[llength $feed_swaps] feeder delay cells to $feed_swap_flavour:"
foreach line $feed_swaps { puts "  $line" }

# The router's extraction of the layout, for the slack gate and the power runs
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_swaps.spef
read_spef $build_dir/7_swaps.spef
save_stage 7_swaps

puts "slew, load and fanout on the router's extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene $corners {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
