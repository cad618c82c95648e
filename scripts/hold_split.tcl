# Delay cells by cause

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]

# Hold slack under which an endpoint is listed for the comparison of extractions, ps
set listed_slack 60

# Read both corners, the layout and one set of parasitics
read_timing_views
read_db $::env(SPLIT_DB)
foreach scene $corners {
  read_spef -corner $scene [string map [list %C [string toupper $scene]] $::env(SPLIT_SPEF)]
}
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set out $::env(SPLIT_OUT)
file mkdir $out
puts [format "layout %s: setup %.1f ps at SS, hold %.1f ps at FF" $::env(SPLIT_LABEL) \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# Hold slack of every endpoint near a miss at FF
set ends [find_timing_paths -scenes ff -path_delay min -slack_max $listed_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
set channel [open $out/hold_ends.csv w]
puts $channel "endpoint,slack_ps"
foreach end $ends {
  puts $channel "[get_full_name [get_property $end endpoint]],[format %.2f [get_property $end slack]]"
}
close $channel
puts "[llength $ends] endpoints within $listed_slack ps of a hold miss at FF"

# Walk forward through repeaters and delay cells to the loads
proc loads_of {net} {
  set loads {}
  foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend loads {*}[loads_of $next] }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# Name the interface of a port
proc interface_of {port} {
  regsub {\[.*$} $port {} base
  if {[string match thru_* $base]} { return "through bus" }
  return "port [lindex [split $base _] 0]"
}

# Class each delay cell
set classes [dict create]
set scan_ends [dict create]
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set loads [loads_of [[$inst findITerm Y] getNet]]
  set scan_only [expr {[llength $loads] > 0}]
  foreach load $loads {
    lassign $load kind object
    if {$kind ne "pin" || [[$object getMTerm] getName] ne "SI"} { set scan_only 0 }
  }
  lassign [trace_back [[$inst findITerm A] getNet]] kind source
  set class "other functional"
  if {$scan_only} {
    set class "scan inputs only"
    foreach load $loads {
      dict lappend scan_ends [[[lindex $load 1] getInst] getName] [$inst getName]
    }
  } elseif {$kind eq "port"} {
    set class [interface_of $source]
  } else {
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "port"} {
        set class [interface_of $object]
      } elseif {[string match thru.* [[$object getInst] getName]]} {
        set class "through bus"
      }
    }
    if {$kind eq "cell" && [string match thru.* [$source getName]]} { set class "through bus" }
  }
  dict incr classes $class
}
set channel [open $out/classes.csv w]
puts $channel "class,delay_cells"
set total 0
dict for {class count} $classes {
  puts $channel "$class,$count"
  puts "delay cells, $class: $count"
  incr total $count
}
close $channel
puts "delay cells in all: $total"

# The leaf buffer and the clock gate behind a flop's clock pin
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  set leaf [expr {[string match *dbBTerm* $driver] ? [$driver getName] : [[$driver getInst] getName]}]
  lassign [trace_back $net] kind gate
  set gate [expr {$kind eq "cell" ? [$gate getName] : $gate}]
  return [list $leaf $gate]
}

# Take each padded scan input's hold path apart at FF
# The slack without the delay cells counts the path up to the first of them,
# so the wire of a direct connection is taken as that of the first stretch.
set channel [open $out/scan_paths.csv w]
puts $channel "capture,launch,delay_cells,slack_ps,pad_ps,slack_without_ps,skew_ps,slack_zero_skew_ps,same_leaf,same_gate,cause"
set causes [dict create]
dict for {capture cells} $scan_ends {
  set pin [get_pins $capture/SI]
  set end [lindex [find_timing_paths -scenes ff -path_delay min -to $pin -group_path_count 1] 0]
  if {$end eq ""} { error "no hold path to $capture/SI" }
  set slack [get_property $end slack]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$arrival - $slack}]
  set launch_pin [get_property $end startpoint]
  set launch_clock ""
  foreach point $points {
    if {[get_property $point pin] eq $launch_pin} { set launch_clock [get_property $point arrival] }
  }
  if {$launch_clock eq ""} { error "no arrival at the start of the hold path to $capture/SI" }

  # A chain's first flop takes its scan input from a port
  if {[$launch_pin is_top_level_port]} {
    dict incr causes "scan port" [llength $cells]
    dict incr causes "scan port, ends" 1
    puts $channel [join [list $capture [get_full_name $launch_pin] [llength $cells] [format %.2f $slack] {} {} {} {} {} {} "scan port"] ,]
    continue
  }
  set launch_inst [sta::sta_to_db_inst [$launch_pin instance]]
  set launch [$launch_inst getName]
  set pad_start ""
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} continue
    if {[string match HB* [get_property [$point_pin instance] ref_name]] && [get_property $point_pin direction] eq "input"} {
      set pad_start [get_property $point arrival]
      break
    }
  }
  if {$pad_start eq ""} { error "the hold path to $capture/SI passes no delay cell" }
  set pad [expr {$arrival - $pad_start}]
  set without [expr {$slack - $pad}]

  # Capture clock from the arrival at the capture flop's clock pin
  with_output_to_variable text { report_arrival -scene ff [get_pins $capture/CLK] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $capture/CLK"
  }
  # Skew as the hold check sees it, less the pessimism of the common clock path
  with_output_to_variable text { report_checks -path_delay min -scenes ff -to $pin -format full_clock_expanded }
  if {![regexp -line {library hold time} $text]} { error "no hold check in the report of $capture/SI" }
  set crpr 0
  regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  set skew [expr {$late - $crpr - $launch_clock}]
  set zero_skew [expr {$without + $skew}]
  lassign [clock_source [$block findInst $capture]] capture_leaf capture_gate
  lassign [clock_source $launch_inst] launch_leaf launch_gate
  set same_leaf [expr {$capture_leaf eq $launch_leaf}]
  set same_gate [expr {$capture_gate eq $launch_gate}]
  if {$zero_skew < 0} {
    set cause "short path"
  } elseif {$without < 0} {
    set cause "clock skew"
  } elseif {$without < $eco_hold_margin} {
    set cause "margin"
  } else {
    set cause "none at sign-off"
  }
  dict incr causes $cause [llength $cells]
  dict incr causes "$cause, same gate" [expr {$same_gate * [llength $cells]}]
  dict incr causes "$cause, same leaf" [expr {$same_leaf * [llength $cells]}]
  dict incr causes "$cause, ends" 1
  puts $channel [join [list $capture $launch [llength $cells] [format %.2f $slack] [format %.2f $pad] \
    [format %.2f $without] [format %.2f $skew] [format %.2f $zero_skew] $same_leaf $same_gate $cause] ,]
}
close $channel
foreach cause {"short path" "clock skew" "margin" "none at sign-off" "scan port"} {
  foreach key [list $cause "$cause, ends" "$cause, same gate" "$cause, same leaf"] {
    if {![dict exists $causes $key]} { dict set causes $key 0 }
  }
  puts [format "scan delay cells, %s: %d cells on %d ends, %d behind the same gate, %d behind the same leaf" \
    $cause [dict get $causes $cause] [dict get $causes "$cause, ends"] [dict get $causes "$cause, same gate"] \
    [dict get $causes "$cause, same leaf"]]
}
puts "wrote $out"
