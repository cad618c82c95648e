# Common stage steps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the physical views
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef $::macro_lefs { read_lef $lef }
}

# Read Liberty for the slow and fast corners
proc read_timing_views {} {
  define_corners {*}$::corners
  foreach {corner tag} $::corner_tags {
    foreach vt $::vt_tags {
      foreach group $::lib_groups {
        read_liberty -corner $corner $::lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    # The SRAM views are typical only, so both corners read the same file
    foreach lib $::macro_libs { read_liberty -corner $corner $lib }
  }
}

# Load constraints, wire values and cell bars
proc load_constraints {} {
  # Leave scan_en free, so that shift paths are timed and get hold repair
  set ::scan_en_free 1
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_dont_use $::dont_use
}

# Open the database of an earlier stage
proc open_stage {name} {
  read_timing_views
  read_db $::build_dir/$name.odb
  load_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Save a stage for the next one, the checks and the picture
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $::build_dir/$name.odb and .def"
}

# Find the driving pin of a net, or the port that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Trace a net back through buffers and inverters, and clock gates if asked
proc trace_back {net {through_gates 0}} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} { return [list none ""] }
    if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
}

# Find the ports that a net reaches through buffers and inverters
proc trace_forward {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} { lappend ports {*}[trace_forward $next] }
  }
  return $ports
}
