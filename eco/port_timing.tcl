# Port margins and port-register clock arrivals of a finished layout

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]

# Read one corner alone, and its parasitics ahead of the constraints, since
# the port budgets follow that corner's mean clock arrival
set scene $::env(TIMING_CORNER)
set corners [list $scene]
set corner_tags [list $scene [string toupper $scene]]
read_timing_views
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF_DIR)/[string toupper $scene].spef
set ::clock_tree_built 1
load_constraints
puts "layout $::env(TIMING_DB), parasitics $::env(TIMING_SPEF_DIR), corner $scene"
puts [format "$scene all registers: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Report the worst setup and hold of each port group and of the bus's stages
proc report_group {label selection} {
  set setup [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
  set hold [find_timing_paths {*}$selection -path_delay min -group_path_count 1]
  if {![llength $setup] || ![llength $hold]} { error "no timed path for $label" }
  puts [format "%s %-22s setup %8.1f ps, hold %7.1f ps" $::scene $label \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}
set excluded [concat $core_clock_port $ring_clock_port $async_inputs]
foreach prefix {act delta feed thru ring} {
  set inputs {}
  foreach port [get_ports -quiet -filter "direction == input" ${prefix}_*] {
    if {[get_full_name $port] ni $excluded} { lappend inputs $port }
  }
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}_*]
  if {[llength $inputs]} { report_group "$prefix inputs" [list -from $inputs] }
  if {[llength $outputs]} { report_group "$prefix outputs" [list -to $outputs] }
}
report_group "bus stage 1 to 2" [list -from [get_pins thru.gen_slice*stage1_data*/CLK] \
  -to [get_pins thru.gen_slice*stage2_data*/D]]

# Group the port registers of clk by port bus
set block [ord::get_db_block]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {[lindex [trace_back [[$inst findITerm CLK] getNet] 1] 1] ne $core_clock_port} { continue }
  lassign [trace_back [[$inst findITerm D] getNet]] kind name
  if {$kind eq "port" && $name ni $async_inputs} {
    dict lappend registers "input [regsub {_.*} $name {}]" [$inst getName]
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [trace_forward $net]]} {
    dict lappend registers "output [regsub {_.*} [lindex [trace_forward $net] 0] {}]" [$inst getName]
  }
}

# Report each group's clock arrivals against the mean
set mean [mean_clock_arrival $core_clock_port]
puts [format "%s mean clock arrival %.1f ps" $scene $mean]
dict for {group names} $registers {
  set offsets {}
  foreach name $names {
    with_output_to_variable text { report_arrival [get_pins $name/CLK] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $name/CLK"
    }
    lappend offsets [expr {($early + $late) / 2 - $mean}]
  }
  puts [format "%s %-14s %5d registers %6.1f to %6.1f ps from the mean" $scene $group \
    [llength $names] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
