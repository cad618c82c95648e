# Power by unit and kind

# Name the unit of a synthesized cell from its instance name
proc power_unit_of {name} {
  set name [string map {\\ {}} $name]
  # Spare cells get a row of their own
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^(lane\[\d+\]\.unit)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Follow buffers from a net to the nearest cell that belongs to a unit
# Cells that the layout adds (hold, repair and port buffers) carry no unit in
# their names, so they take the unit of the logic that they serve.
proc power_unit_near {net forward} {
  set seen [dict create]
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getId]]} { continue }
      dict set seen [$current getId] 1
      foreach iterm [$current getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set unit [power_unit_of [$inst getName]]
        if {$unit ne ""} { return $unit }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            set other_net [$other getNet]
            if {$other_net ne "NULL"} { lappend next $other_net }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(thru|act|feed|delta|ring|scan)} $port -> group]} {
          return [dict get {thru thru act activation feed feed delta collector ring ring scan top} $group]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Walk each clock tree from its port and class every cell on it
# A cell is free-running until the walk has passed a clock gate, and a gated
# cell takes the unit of the last gate above it.
proc power_clock_classes {block ports} {
  set classes [dict create]
  set frontier {}
  foreach port $ports {
    lappend frontier [list [[$block findBTerm $port] getNet] 0 top]
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net gated unit
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[dict exists $classes [$inst getName]]} { continue }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} { continue }
          set gate_unit [power_unit_of [$inst getName]]
          dict set classes [$inst getName] [list "clock gate" $gate_unit]
          lappend next [list [[$inst findITerm GCLK] getNet] 1 $gate_unit]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          dict set classes [$inst getName] [list [expr {$gated ? "clock gated" : "clock free-running"}] $unit]
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [list [$other getNet] $gated $unit]
            }
          }
        } elseif {!$gated && [regexp {^(DFF|SDF|DHL|DLL)} $master]} {
          dict set classes [$inst getName] [list "register ungated" ""]
        }
      }
    }
    set frontier $next
  }
  return $classes
}

# Whether a cell's output reaches only scan inputs, through repeaters
proc power_scan_only {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
  }
  set loads 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]]} { return 0 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
          return 0
        } else {
          incr loads
        }
      }
    }
    set frontier $next
  }
  return [expr {$loads > 0}]
}

# Class every cell once, since the classes do not change between runs
proc power_classes {} {
  set block [ord::get_db_block]
  set clock [power_clock_classes $block {clk ring_clk}]
  set classes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} { continue }
    set vt [dict get {SL SLVT L LVT R RVT} [regsub {.*_ASAP7_75t_} $master {}]]
    set unit [power_unit_of $name]
    set kind ""
    if {[dict exists $clock $name]} {
      lassign [dict get $clock $name] kind clock_unit
      if {$clock_unit ne ""} { set unit $clock_unit }
    }
    if {$kind ne ""} {
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      set kind register
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
      set kind physical
    } elseif {$unit ne ""} {
      set kind logic
    } else {
      set kind "added buffer"
    }
    set named [expr {$unit ne ""}]
    if {$unit eq ""} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set unit [power_unit_near [$iterm getNet] 1]
        }
      }
    }
    set source ""
    if {!$named} {
      foreach iterm [$inst getITerms] {
        if {$source eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set source [power_unit_near [$iterm getNet] 0]
        }
      }
    }
    if {$unit eq ""} { set unit $source }

    # Unnamed cells that carry another unit's data into a lane belong to the
    # crossbar and its return buses, which serve the busy lanes, not to the
    # lane that they happen to reach first
    if {!$named && [string match lane* $unit] && $source ne "" && $source ne $unit && ![power_scan_only $inst]} {
      set unit xbar
    }
    if {$unit eq ""} { set unit top }
    dict set classes $name [list $unit $kind $vt]
  }
  return $classes
}

# Sum the power of each unit, kind and threshold voltage into a table
proc power_breakdown {classes run path} {
  set corner [sta::cmd_corner]
  set sums [dict create]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set key [string map {\[ \\[ \] \\]} $name]
    if {![dict exists $classes $key]} { continue }
    set group [dict get $classes $key]
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    if {[dict exists $sums $group]} {
      lassign [dict get $sums $group] count sum_internal sum_switching sum_leakage
    } else {
      lassign {0 0 0 0} count sum_internal sum_switching sum_leakage
    }
    dict set sums $group [list [incr count] [expr {$sum_internal + $internal}] \
      [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  }
  set file [open $path w]
  puts $file "run,unit,kind,vt,cells,internal_w,switching_w,leakage_w"
  foreach group [lsort [dict keys $sums]] {
    lassign $group unit kind vt
    lassign [dict get $sums $group] count internal switching leakage
    puts $file "$run,$unit,$kind,$vt,$count,$internal,$switching,$leakage"
  }
  close $file
  puts "wrote $path with [dict size $sums] groups"
}
