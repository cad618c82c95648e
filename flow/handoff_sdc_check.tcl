# Hand-off constraints on the final netlist

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist with the slow views
foreach vt $vt_tags {
  foreach group $lib_groups {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS]
  }
}
foreach lib $macro_libs { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# Read the constraints once for each corner's figures
foreach corner {ss tt ff} {
  puts "CONSTRAINTS $corner begin"
  set handoff_corner $corner
  read_sdc $::env(HANDOFF_SDC)
  puts "CONSTRAINTS $corner end"
}
