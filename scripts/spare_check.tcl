# Spare cell check

set started [clock milliseconds]
set faults {}
set report_channel ""

proc say {text} {
  puts $text
  if {$::report_channel ne ""} { puts $::report_channel $text }
}

proc fault {category detail} {
  lappend ::faults [list $category $detail]
}

# Print the faults, at most 20 of a kind, and return one reason per kind
proc report_faults {} {
  set categories {}
  foreach item $::faults {
    lassign $item category detail
    dict lappend categories $category $detail
  }
  set reasons {}
  dict for {category details} $categories {
    foreach detail [lrange $details 0 19] { say "FAULT $category: $detail" }
    if {[llength $details] > 20} { say "FAULT $category: [expr {[llength $details] - 20}] more" }
    lappend reasons "$category: [llength $details] ([lindex $details 0])"
  }
  return $reasons
}

proc micron {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Any error ends the check as a failure, never as a pass
set status [catch {

  # Open the report and the inputs
  foreach variable {SPARE_CHECK_DB SPARE_CHECK_LIST} {
    if {![info exists ::env($variable)]} { error "$variable is not set" }
  }
  set db_file $::env(SPARE_CHECK_DB)
  set list_file $::env(SPARE_CHECK_LIST)
  set plan_file [expr {[info exists ::env(SPARE_CHECK_PLAN)] ? $::env(SPARE_CHECK_PLAN) \
    : [file join [file dirname [info script]] .. flow spare_plan.tcl]}]
  if {[info exists ::env(SPARE_CHECK_REPORT)]} {
    set report_channel [open $::env(SPARE_CHECK_REPORT) w]
  }
  foreach file [list $db_file $list_file $plan_file] {
    if {![file isfile $file]} { error "missing file $file" }
  }
  say "spare check of $db_file against $list_file"

  source [file join [file dirname [info script]] .. flow common.tcl]

  # Read the plan
  source $plan_file
  foreach variable {spare_cells spare_full_group spare_gate_group spare_regions spare_gate_regions
                    spare_ring_regions spare_max_distance} {
    if {![info exists $variable]} { error "the plan $plan_file sets no $variable" }
  }
  if {![string is double -strict $spare_max_distance] || $spare_max_distance <= 0} {
    error "distance bound '$spare_max_distance' is not a positive number"
  }
  if {![dict exists $spare_cells tie]} { error "the plan has no tie kind" }
  foreach mix [list $spare_full_group $spare_gate_group] {
    dict for {kind count} $mix {
      if {![dict exists $spare_cells $kind]} { error "kind $kind of a group mix has no cell in the plan" }
    }
  }
  set kinds [dict keys $spare_cells]
  set region_names [dict keys $spare_regions]
  # Kinds in a full group but not in a gate group are the registers
  set flop_kinds {}
  foreach kind [dict keys $spare_full_group] {
    if {![dict exists $spare_gate_group $kind]} { lappend flop_kinds $kind }
  }
  # Regions are looked up by the first part of a name, up to a '.' or '/'
  set region_of_prefix [dict create]
  dict for {region prefixes} $spare_regions {
    foreach prefix $prefixes {
      if {[regexp {[./]} $prefix]} { error "region prefix $prefix holds a hierarchy separator" }
      dict set region_of_prefix $prefix $region
    }
  }

  # Read the list of spares
  set spares [dict create]
  set groups [dict create]
  set listing [open $list_file]
  set line_number 0
  while {[gets $listing line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_(\d+))\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} \
          $line -> name name_region name_group name_kind index kind region group cell x y]} {
      fault "unparsed list line" "$list_file:$line_number: $line"
      continue
    }
    if {$name_region ne $region || $name_group != $group || $name_kind ne $kind} {
      fault "unparsed list line" "$list_file:$line_number: name $name disagrees with kind $kind, region $region, group $group"
      continue
    }
    if {$kind ni $kinds || $region ni $region_names} {
      fault "unparsed list line" "$list_file:$line_number: kind $kind or region $region is not in the plan"
      continue
    }
    if {$cell ne [dict get $spare_cells $kind]} {
      fault "unparsed list line" "$list_file:$line_number: cell $cell, the plan gives [dict get $spare_cells $kind] for $kind"
      continue
    }
    if {[dict exists $spares $name]} {
      fault "unparsed list line" "$list_file:$line_number: $name listed twice"
      continue
    }
    dict set spares $name [list $kind $region $group $cell $x $y]
    dict set groups [list $region $group] [list]
  }
  close $listing
  if {[dict size $spares] == 0} { error "$list_file lists no spare" }
  say "[dict size $spares] spares in [dict size $groups] groups listed"

  # Check each group's mix against the plan
  dict for {name entry} $spares {
    lassign $entry kind region group
    set key [list $region $group]
    set mix [dict get $groups $key]
    dict incr mix $kind
    dict set groups $key $mix
  }
  dict for {key mix} $groups {
    lassign $key region group
    set plan_mix [expr {$region in $spare_gate_regions ? $spare_gate_group : $spare_full_group}]
    foreach kind [lsort -unique [concat [dict keys $plan_mix] [dict keys $mix]]] {
      set have [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
      set want [expr {[dict exists $plan_mix $kind] ? [dict get $plan_mix $kind] : 0}]
      if {$have != $want} {
        fault "group mix differs from the plan" "spare_${region}_$group has $have $kind, the plan $want"
      }
    }
  }
  foreach region $region_names {
    if {![dict size [dict filter $groups key [list $region *]]]} {
      fault "region without spares" $region
    }
  }

  # Read the layout with its constraints
  read_timing_views
  read_db $db_file
  load_constraints
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  say "read the layout in [expr {([clock milliseconds] - $started) / 1000}] s"

  # Find the clock nets: every net that a clock of the constraints reaches,
  # through the tree and the clock gates, and every net typed as clock
  set clock_nets [dict create]
  set clock_names [lmap clock [all_clocks] { get_name $clock }]
  foreach name {clk ring_clk} {
    if {$name ni $clock_names} { error "the constraints define no clock $name" }
  }
  foreach clock [all_clocks] {
    set reached [sta::find_clk_nets $clock]
    if {![llength $reached]} { error "clock [get_name $clock] reaches no net" }
    foreach net $reached { dict set clock_nets [$net getName] [get_name $clock] }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] typed
    }
  }
  set clock_cells [dict create]
  dict for {name clock} $clock_nets {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "" && [string match *dbITerm* $driver]} {
      dict set clock_cells [[$driver getInst] getName] 1
    }
  }
  say "[dict size $clock_nets] clock nets, driven by [dict size $clock_cells] cells"

  # Rows by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
      [$row getSpacing] [$row getOrient] [$site getHeight]]
  }
  set core [$block getCoreArea]

  # Place each listed spare and check its cell, status and sites
  set bucket [expr {5 * $dbu}]
  set spare_grid [dict create]
  set placed [dict create]
  set worst_shift 0
  set worst_shift_name ""
  dict for {name entry} $spares {
    lassign $entry kind region group cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "spare missing from the layout" $name
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
      fault "spare of the wrong cell" "$name is $master, listed as $cell"
    }
    if {![$inst isDoNotTouch]} {
      fault "spare without dont_touch" $name
    }
    set placement [$inst getPlacementStatus]
    if {$placement ni {PLACED FIRM FIXED LOCKED}} {
      fault "spare not placed" "$name is $placement"
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fault "spare outside the core" "$name at ([micron $x0], [micron $y0])"
    }
    set on_site 0
    if {[dict exists $rows $y0]} {
      foreach segment [dict get $rows $y0] {
        lassign $segment row_x0 row_x1 spacing orient height
        if {$x0 < $row_x0 || $x1 > $row_x1} continue
        set flipped [expr {$orient eq "R0" ? "MY" : ($orient eq "MX" ? "R180" : $orient)}]
        if {($x0 - $row_x0) % $spacing == 0 && $y1 - $y0 == $height && [$inst getOrient] in [list $orient $flipped]} {
          set on_site 1
        }
      }
    }
    if {!$on_site} {
      fault "spare off the rows and sites" "$name at ([micron $x0], [micron $y0]) [$inst getOrient]"
    }
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    dict set placed $name [list $inst $centre_x $centre_y]
    set shift [expr {abs($centre_x - round($x * $dbu)) + abs($centre_y - round($y * $dbu))}]
    if {$shift > $worst_shift} { set worst_shift $shift; set worst_shift_name $name }
    for {set column [expr {$x0 / $bucket}]} {$column <= ($x1 - 1) / $bucket} {incr column} {
      for {set line [expr {$y0 / $bucket}]} {$line <= ($y1 - 1) / $bucket} {incr line} {
        dict lappend spare_grid [list $column $line] [list $name $x0 $y0 $x1 $y1]
      }
    }
  }
  say "[dict size $placed] listed spares placed, largest shift from the list [micron $worst_shift] um [expr {$worst_shift ? "($worst_shift_name)" : ""}]"

  # Walk every instance: spares that the list lacks, overlaps with a
  # spare, and the logic cells by bucket for the distance search
  set distance_bucket [expr {10 * $dbu}]
  set cells [dict create]
  set skipped [dict create]
  set overlaps [dict create]
  set logic_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set is_spare [string match spare_* $name]
    if {$is_spare && ![dict exists $spares $name]} {
      fault "spare not in the list" $name
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      if {!$is_spare} { dict incr skipped unplaced }
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set column [expr {$x0 / $bucket}]} {$column <= ($x1 - 1) / $bucket} {incr column} {
      for {set line [expr {$y0 / $bucket}]} {$line <= ($y1 - 1) / $bucket} {incr line} {
        if {![dict exists $spare_grid [list $column $line]]} continue
        foreach neighbour [dict get $spare_grid [list $column $line]] {
          lassign $neighbour other a0 b0 a1 b1
          if {$other eq $name || $x1 <= $a0 || $a1 <= $x0 || $y1 <= $b0 || $b1 <= $y0} continue
          dict set overlaps [lsort [list $name $other]] 1
        }
      }
    }
    if {$is_spare} continue

    # Sort out the cells that serve no logic
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr skipped macro
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
      dict incr skipped tap
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $master_name]} {
      dict incr skipped "fill and decap"
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $master_name]} {
      dict incr skipped tie
    } elseif {[dict exists $clock_cells $name]} {
      dict incr skipped "clock tree"
    } elseif {$type ne "CORE"} {
      dict incr skipped "other physical"
    } else {
      set plain [string map {\\ ""} $name]
      set region ""
      if {[regexp {^([^./]+)[./]} $plain -> prefix] && [dict exists $region_of_prefix $prefix]} {
        set region [dict get $region_of_prefix $prefix]
      }
      set centre_x [expr {($x0 + $x1) / 2}]
      set centre_y [expr {($y0 + $y1) / 2}]
      dict lappend cells [list [expr {$centre_x / $distance_bucket}] [expr {$centre_y / $distance_bucket}]] \
        [list $plain $centre_x $centre_y $region]
      incr logic_count
    }
  }
  foreach pair [dict keys $overlaps] {
    fault "spare overlaps another instance" [join $pair " and "]
  }
  set skipped_text [join [lmap {label count} $skipped { string cat "$count $label" }] ", "]
  say "$logic_count logic cells to reach, not counted: $skipped_text"

  # Check the pins of every spare
  set tie_nets [dict create]
  dict for {name entry} $placed {
    lassign $entry inst
    set kind [lindex [dict get $spares $name] 0]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin "$name/[$mterm getName]"
      set direction [$mterm getIoType]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {$direction eq "INPUT"} { fault "spare input unconnected" $pin }
        continue
      }
      set net_name [$net getName]
      if {[dict exists $clock_nets $net_name]} {
        fault "spare pin on a clock net" "$pin on $net_name ([dict get $clock_nets $net_name])"
      }
      if {$direction eq "INPUT"} {
        set drivers [lmap other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set other
        }]
        set tie_driver ""
        if {[llength $drivers] == 1 && ![llength [$net getBTerms]]} {
          set driver_name [[[lindex $drivers 0] getInst] getName]
          if {[dict exists $placed $driver_name] && [lindex [dict get $spares $driver_name] 0] eq "tie"} {
            set tie_driver $driver_name
          }
        }
        if {$tie_driver eq ""} {
          set driver_names [lmap other $drivers { string cat [[$other getInst] getName] / [[$other getMTerm] getName] }]
          foreach bterm [$net getBTerms] { lappend driver_names "port [$bterm getName]" }
          fault "spare input not on a spare tie net" "$pin on $net_name, driven by [join $driver_names {, }]"
        } else {
          dict set tie_nets $net_name $tie_driver
        }
      } elseif {$kind ne "tie"} {
        set loads [lmap other [$net getITerms] {
          if {![$other isInputSignal]} continue
          string cat [[$other getInst] getName] / [[$other getMTerm] getName]
        }]
        foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
        if {[llength $loads]} {
          fault "spare output with a load" "$pin on $net_name drives [join [lrange $loads 0 4] {, }]"
        }
      }
    }
  }

  # Check that each tie net holds spare inputs alone
  dict for {net_name tie} $tie_nets {
    set net [$block findNet $net_name]
    if {![$net isDoNotTouch]} {
      fault "tie net without dont_touch" $net_name
    }
    foreach bterm [$net getBTerms] {
      fault "tie net with a functional load" "$net_name reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && $owner ne $tie} {
        fault "tie net with a second driver" "$net_name driven by $owner too"
      } elseif {[$iterm isInputSignal] && ![dict exists $placed $owner]} {
        fault "tie net with a functional load" "$net_name feeds $owner/[[$iterm getMTerm] getName]"
      }
    }
  }
  say "[dict size $tie_nets] tie nets hold the spare inputs"

  # Pool the placed spares by kind, registers by clock domain
  set gate_kinds [lsearch -all -inline -not -exact [dict keys $spare_full_group] tie]
  set pools [dict create]
  dict for {name entry} $placed {
    lassign $entry inst x y
    lassign [dict get $spares $name] kind region
    if {$kind eq "tie"} continue
    if {$kind in $flop_kinds} {
      set kind "$kind ([expr {$region in $spare_ring_regions ? "ring" : "core"}])"
    }
    dict lappend pools $kind [list $name $x $y]
  }

  # Kinds that each region needs within reach; cells of no region take the
  # full mix with core registers
  set needs [dict create]
  foreach region [concat $region_names [list ""]] {
    set mix [expr {$region in $spare_gate_regions ? $spare_gate_group : $spare_full_group}]
    set wanted {}
    foreach kind [dict keys $mix] {
      if {$kind eq "tie"} continue
      if {$kind in $flop_kinds} {
        set kind "$kind ([expr {$region in $spare_ring_regions ? "ring" : "core"}])"
      }
      lappend wanted $kind
    }
    dict set needs $region $wanted
  }
  set pool_names {}
  dict for {region wanted} $needs {
    foreach kind $wanted {
      if {$kind ni $pool_names} { lappend pool_names $kind }
      if {![dict exists $pools $kind]} { dict set pools $kind {} }
    }
  }

  # Find the nearest spare of each kind by bucket: a spare can be the
  # nearest for some cell of a bucket only if its distance to the bucket is
  # no more than the smallest farthest distance of any spare of that kind
  set limit [expr {$spare_max_distance * $dbu}]
  set worst [dict create]
  set beyond [dict create]
  set region_cells [dict create]
  set region_beyond [dict create]
  foreach kind $pool_names {
    dict set worst $kind [list -1 "" ""]
    dict set beyond $kind {}
  }
  dict for {key members} $cells {
    lassign $key column line
    set bx0 [expr {$column * $distance_bucket}]
    set by0 [expr {$line * $distance_bucket}]
    set bx1 [expr {$bx0 + $distance_bucket}]
    set by1 [expr {$by0 + $distance_bucket}]
    set candidates [dict create]
    foreach kind $pool_names {
      set bound Inf
      foreach spare [dict get $pools $kind] {
        lassign $spare name x y
        set far [expr {max(abs($x - $bx0), abs($x - $bx1)) + max(abs($y - $by0), abs($y - $by1))}]
        if {$far < $bound} { set bound $far }
      }
      set near {}
      foreach spare [dict get $pools $kind] {
        lassign $spare name x y
        if {max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1) <= $bound} {
          lappend near $name $x $y
        }
      }
      dict set candidates $kind $near
    }
    foreach member $members {
      lassign $member cell x y region
      dict incr region_cells $region
      set far_off 0
      foreach kind [dict get $needs $region] {
        set best Inf
        set best_name ""
        foreach {name spare_x spare_y} [dict get $candidates $kind] {
          set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
          if {$distance < $best} { set best $distance; set best_name $name }
        }
        if {$best > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $best $cell $best_name]
        }
        if {$best > $limit} {
          dict lappend beyond $kind [list $best $cell $best_name $x $y]
          set far_off 1
        }
      }
      if {$far_off} { dict incr region_beyond $region }
    }
  }

  # Spares by region and kind
  say ""
  say "Spare cells in the layout by region and kind"
  set header [format "%-7s %6s" region groups]
  foreach kind $kinds { append header [format " %5s" $kind] }
  append header [format " %6s" total]
  say $header
  set column_totals [dict create]
  set placed_counts [dict create]
  dict for {name entry} $placed {
    lassign [dict get $spares $name] kind region
    dict incr placed_counts [list $region $kind]
  }
  foreach region $region_names {
    set row [format "%-7s %6d" $region [dict size [dict filter $groups key [list $region *]]]]
    set total 0
    foreach kind $kinds {
      set count [expr {[dict exists $placed_counts [list $region $kind]] ? [dict get $placed_counts [list $region $kind]] : 0}]
      append row [format " %5d" $count]
      incr total $count
      dict incr column_totals $kind $count
    }
    say [append row [format " %6d" $total]]
  }
  set row [format "%-7s %6d" total [dict size $groups]]
  foreach kind $kinds { append row [format " %5d" [dict get $column_totals $kind]] }
  say [append row [format " %6d" [dict size $placed]]]

  # Logic cells by region
  say ""
  say "Logic cells by region, and those beyond [format %.1f $spare_max_distance] um of a spare of a kind they need"
  say [format "%-7s %7s %7s  %s" region cells beyond needs]
  foreach region [concat $region_names [list ""]] {
    set count [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}]
    set far [expr {[dict exists $region_beyond $region] ? [dict get $region_beyond $region] : 0}]
    set label [expr {$region eq "" ? "none" : $region}]
    set kind_list [dict get $needs $region]
    set summary [expr {[llength $kind_list] > 3 ? "[llength $kind_list] kinds: [join $kind_list {, }]" : [join $kind_list {, }]}]
    say [format "%-7s %7d %7d  %s" $label $count $far $summary]
  }

  # Worst distance by kind
  say ""
  say "Worst distance to the nearest spare of each kind (Manhattan, centre to centre)"
  say [format "%-12s %6s %7s %10s  %-28s %s" kind spares beyond worst_um "nearest spare" cell]
  foreach kind $pool_names {
    lassign [dict get $worst $kind] distance cell nearest
    set shown [expr {$distance < 0 ? "-" : ($distance eq "Inf" ? "none" : [micron $distance])}]
    set far_cells [lsort -decreasing -real -index 0 [dict get $beyond $kind]]
    say [format "%-12s %6d %7d %10s  %-28s %s" $kind [llength [dict get $pools $kind]] [llength $far_cells] \
      $shown $nearest $cell]
    foreach item $far_cells {
      lassign $item distance cell nearest
      set shown [expr {$distance eq "Inf" ? "no spare" : "[micron $distance] um from $nearest"}]
      fault "logic cell beyond reach of a spare" "$cell: $kind $shown"
    }
  }

  # Outline the cells beyond reach of each kind
  foreach kind $pool_names {
    set far_cells [dict get $beyond $kind]
    if {![llength $far_cells]} continue
    set xs [lmap item $far_cells { lindex $item 3 }]
    set ys [lmap item $far_cells { lindex $item 4 }]
    say [format "%s: %d beyond reach, within x %s to %s um and y %s to %s um" $kind [llength $far_cells] \
      [micron [tcl::mathfunc::min {*}$xs]] [micron [tcl::mathfunc::max {*}$xs]] \
      [micron [tcl::mathfunc::min {*}$ys]] [micron [tcl::mathfunc::max {*}$ys]]]
  }

  # Verdict
  say ""
  set reasons [report_faults]
  say [format "checked in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {[llength $reasons]} {
    say "SPARE CHECK FAIL: [join $reasons {; }]"
    set verdict 1
  } else {
    say "SPARE CHECK PASS"
    set verdict 0
  }
} message]

if {$status} {
  say $::errorInfo
  report_faults
  say "SPARE CHECK FAIL: error: $message"
  set verdict 1
}
if {$report_channel ne ""} { close $report_channel }
exit $verdict
