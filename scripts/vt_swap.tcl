# Threshold-voltage swaps on a finished layout

# Swap the cells that each rule names to the rule's flavour (R, L or SL)
# Rules: trunk (free-running clock buffers), trunk_gates (clock gates fed by
# the trunk), bus_clock (the through bus's gates and gated buffers),
# bus_registers (its stage registers) and bus_data (its repeaters, port
# buffers, delay cells and inverters). The placement and wires stay as they
# are, so the result is an estimate of what the swap alone does.
proc vt_swap {classes rules} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  dict for {name class} $classes {
    lassign $class unit kind vt
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set flavour ""
    foreach rule $rules {
      lassign [split $rule :] group target
      switch $group {
        trunk { set hit [expr {$kind eq "clock free-running"}] }
        trunk_gates { set hit [expr {$kind eq "clock gate" && [vt_fed_by_trunk $inst $classes]}] }
        bus_clock { set hit [expr {$unit eq "thru" && [string match clock* $kind]}] }
        bus_registers { set hit [expr {$unit eq "thru" && [string match register* $kind]}] }
        bus_data { set hit [expr {$unit eq "thru" && $kind in {"added buffer" logic}}] }
        default { error "unknown swap rule $group" }
      }
      if {$hit} { set flavour $target }
    }
    if {$flavour eq ""} { continue }
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavour" target_name
    if {$target_name eq $master} { continue }
    set target_master [$db findMaster $target_name]
    if {$target_master eq "NULL"} { error "no cell $target_name for $name" }
    $inst swapMaster $target_master
    incr swapped
  }
  puts "swapped $swapped cells for: $rules"
}

# Tell whether a clock gate's clock comes from the trunk or the port
proc vt_fed_by_trunk {inst classes} {
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [[$iterm getInst] getName]
    if {[dict exists $classes $driver] && [lindex [dict get $classes $driver] 1] eq "clock free-running"} { return 1 }
  }
  return 0
}
