# Port registers against their pins and the mean clock arrival

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]

# Read one corner alone, and its parasitics ahead of the constraints
set scene $::env(TIMING_CORNER)
set corners [list $scene]
set corner_tags [list $scene [string toupper $scene]]
read_timing_views
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {[info exists ::env(PORT_WINDOW)] ? $::env(PORT_WINDOW) : $port_window}]
set reach [expr {[info exists ::env(PORT_REACH)] ? $::env(PORT_REACH) : $port_reach}]
puts "layout $::env(TIMING_DB), parasitics $::env(TIMING_SPEF), corner $scene"
# PORT_PARTS names the parts to judge: window (the clock arrival), reach
# (the distance from the pins), or both
set parts [expr {[info exists ::env(PORT_PARTS)] ? $::env(PORT_PARTS) : "window reach"}]
foreach part $parts {
  if {$part ni {window reach}} { error "unknown part $part of PORT_PARTS" }
}
if {![llength $parts]} { error "PORT_PARTS names no part" }
puts "limits: clock within $window ps of the mean, functional port registers within $reach um of their pins; judged: $parts"

# Find the registers of clk at the ports, with the pins of each
set port_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[regexp {^spare_} [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [lindex [trace_back $clock 1] 1] ne $core_clock_port} continue
  set pins {}
  lassign [trace_back [[$inst findITerm D] getNet]] kind name
  if {$kind eq "port" && $name ni $async_inputs} { lappend pins $name }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} { lappend pins {*}[trace_forward $output] }
  if {[llength $pins]} { dict set port_pins $inst $pins }
}
if {![dict size $port_pins]} { error "found no port registers" }

# Measure each register's distance from its pins and its clock offset
set mean [mean_clock_arrival $core_clock_port]
puts [format "%s mean clock arrival %.1f ps over the registers of %s" $scene $mean $core_clock_port]
set groups {}
set failures 0
dict for {inst pins} $port_pins {
  set name [$inst getName]
  with_output_to_variable text { report_arrival [get_pins $name/CLK] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $name/CLK"
  }
  set offset [expr {($early + $late) / 2 - $mean}]

  # Scan outputs leave the last flop of a chain, which the chain order places
  set functional [lsearch -all -inline -not -glob $pins scan_*]
  set box [$inst getBBox]
  set distance 0.0
  foreach pin $functional {
    set shape [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$shape xMin] + [$shape xMax])) / 2.0 / $dbu}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$shape yMin] + [$shape yMax])) / 2.0 / $dbu}]
    set distance [expr {max($distance, $dx + $dy)}]
  }

  regexp {^(thru_in|thru_out|[a-z]+)} [lindex $pins 0] -> group
  dict lappend groups $group [list $offset $distance]
  if {"window" in $parts && abs($offset) > $window} {
    puts [format "FAIL %s %s: clock %+.1f ps from the mean" $scene $name $offset]
    incr failures
  }
  if {"reach" in $parts && $distance > $reach} {
    puts [format "FAIL %s %s: %.1f um from its pins %s" $scene $name $distance [lrange $functional 0 1]]
    incr failures
  }
}

# Report each group
dict for {group items} $groups {
  set offsets [lmap item $items { lindex $item 0 }]
  set distances [lmap item $items { lindex $item 1 }]
  puts [format "%s %-9s %5d registers, clock %+6.1f to %+6.1f ps from the mean, at most %5.1f um from their pins" \
    $scene $group [llength $items] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [tcl::mathfunc::max {*}$distances]]
}
if {$failures} {
  puts "FAIL $scene: $failures port register checks missed"
  exit 1
}
set judged [lmap part $parts { expr {$part eq "window" ? "within $window ps of the mean" : "within $reach um of their pins"} }]
puts "PASS $scene: [dict size $port_pins] port registers [join $judged { and }]"
