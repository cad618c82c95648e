# Clock insertion and scan enable timing of a finished layout

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]

# Read one corner alone with its parasitics, as sign-off does
set scene $::env(TIMING_CORNER)
set corners [list $scene]
set corner_tags [list $scene [string toupper $scene]]
read_timing_views
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF_DIR)/[string toupper $scene].spef
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# Arrival at a clock pin, midway between early and late
proc pin_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::scene $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc spread {label values} {
  if {![llength $values]} { error "no clock pins for $label" }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  puts [format "%s %-16s %6d pins, min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" $::scene $label \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return $mean
}

# Register and SRAM clock pins of each clock
set arrivals {clk {} ring_clk {} sram {}}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend arrivals sram [pin_arrival [get_pins [$inst getName]/clk]]
    continue
  }
  if {![regexp {^(SDF|DFF)} [$master getName]]} { continue }
  # Spare flops have their clock pin on a tie cell until an ECO uses them
  if {[regexp {^spare_} [$inst getName]]} {
    incr spare_flops
    continue
  }
  set root [lindex [trace_back [[$inst findITerm CLK] getNet] 1] 1]
  dict lappend arrivals $root [pin_arrival [get_pins [$inst getName]/CLK]]
}
puts "$scene spare flops left out: $spare_flops"
set mean [spread "clk registers" [dict get $arrivals clk]]
set sram_mean [spread "clk SRAMs" [dict get $arrivals sram]]
set leads [lmap value [dict get $arrivals sram] { expr {$mean - $value} }]
puts [format "%s SRAM lead mean %.1f ps, %.1f to %.1f ps" $scene [expr {$mean - $sram_mean}] \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
spread "ring_clk regs" [dict get $arrivals ring_clk]

# Scan enable as a one-cycle path of clk
set port [get_ports scan_en]
foreach delay {max min} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { error "no $delay path from scan_en" }
  set end [lindex $ends 0]
  puts [format "%s scan_en %s slack %.1f ps at %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
