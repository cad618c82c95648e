# Timing after threshold-voltage swaps

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
source [file join [file dirname [info script]] power_breakdown.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Read both corners with all three flavours
set vt_tags {LVT SLVT RVT}
read_timing_views
read_db $::env(ESTIMATE_DB)
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Swap, then load constraints and the extracted wires at both corners
vt_swap [power_classes] $::env(ESTIMATE_RULES)
set ::clock_tree_built 1
load_constraints
foreach scene $corners {
  read_spef -corner $scene $::env(ESTIMATE_SPEF)
}

# Report setup at SS, hold at FF and the port registers against the mean
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {[lindex [trace_back [[$inst findITerm CLK] getNet] 1] 1] ne $core_clock_port} { continue }
  lassign [trace_back [[$inst findITerm D] getNet]] kind name
  if {$kind eq "port" && $name ni $async_inputs} {
    dict lappend groups "input [regsub {_.*} $name {}]" [$inst getName]
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [trace_forward $net]]} {
    dict lappend groups "output [regsub {_.*} [lindex [trace_forward $net] 0] {}]" [$inst getName]
  }
}
foreach scene $corners {
  set mean [mean_clock_arrival $core_clock_port $scene]
  puts [format "%s: mean arrival %.1f ps" $scene $mean]
  dict for {group names} $groups {
    set offsets {}
    foreach name $names {
      with_output_to_variable text { report_arrival -scene $scene [get_pins $name/CLK] }
      regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      lappend offsets [expr {($early + $late) / 2 - $mean}]
    }
    puts [format "%s: %-14s %5d registers %6.1f to %6.1f ps from the mean" $scene $group \
      [llength $names] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
