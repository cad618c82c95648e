# Port timing of the routed block or of its model

source [file join [file dirname [info script]] settings.tcl]
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]

# Load the routed block with its wires, under the model's own constraints
if {$view eq "block"} {
  source [file join [file dirname [info script]] handoff_common.tcl]
  read_corner_views $corner
  read_db $routed_db
  set ::handoff_corner $corner
  read_sdc $::env(HANDOFF_MODEL_SDC)
  read_spef $routed_spef
}

# Load the model in a wrapper, under the same clocks, drive and load
# The model's setup and hold arcs hold the block's derates already. The 5% on
# delays from the constraints reaches only its clock-to-output arcs, as it
# will at the top.
if {$view eq "model"} {
  read_liberty $lib_dir/asap7sc7p5t_[format [lsearch -inline $lib_groups INVBUF*] LVT $tag]
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${design}_wrapper
  read_sdc $::env(HANDOFF_CHECK_SDC)
}

# Time each named port from a zero port delay at its clock port
foreach {port clock direction} $::env(HANDOFF_PORTS) {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set side -from
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set side -to
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -sort_by_slack]
    if {![llength $ends]} {
      puts "SLACK $port $check none"
      continue
    }
    puts [format "SLACK %s %s %.2f" $port $check [get_property [lindex $ends 0] slack]]
  }
}
