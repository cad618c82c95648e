# Spare cells, after placement and before the clock tree
#
# Reads the placed layout with its chains restitched, finds each region of
# the spare plan by the instance names of its units, and places the groups
# into free sites with the design's cells held. Every input of a spare is
# tied low through its group's tie cell, no output is connected, and each
# spare and tie net is marked dont_touch. Names give region, group and kind:
# spare_<region>_<group>_<kind>_<index>, the tie net spare_<region>_<group>_lo.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

read_timing_views
read_db $::env(SPARE_START)
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Region of an instance name, or "" for cells of no unit
set region_patterns {}
foreach {region prefixes} $spare_regions {
  foreach prefix $prefixes { lappend region_patterns $prefix $region }
}
proc region_of {name} {
  # The database keeps the escapes of the netlist's names
  set name [string map {\\ ""} $name]
  foreach {prefix region} $::region_patterns {
    set n [string length $prefix]
    if {[string equal -length $n $prefix $name] && [string index $name $n] in {. /}} { return $region }
  }
  return ""
}

# Tiles over the core
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set tile_w [expr {([$core xMax] - [$core xMin]) / 1000.0 / $spare_tile_columns}]
set tile_h [expr {([$core yMax] - [$core yMin]) / 1000.0 / $spare_tile_rows}]
puts [format "tiles %d x %d of %.2f x %.2f um" $spare_tile_columns $spare_tile_rows $tile_w $tile_h]

# Cells of each region by tile
set sums [dict create]
set region_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} {
    error "the layout already holds spare [$inst getName]"
  }
  set region [region_of [$inst getName]]
  if {$region eq ""} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set col [expr {min($spare_tile_columns - 1, max(0, int(($x - $core_x0) / $tile_w)))}]
  set row [expr {min($spare_tile_rows - 1, max(0, int(($y - $core_y0) / $tile_h)))}]
  set key [list $region $col $row]
  if {![dict exists $sums $key]} { dict set sums $key {0 0.0 0.0} }
  lassign [dict get $sums $key] n sx sy
  dict set sums $key [list [incr n] [expr {$sx + $x}] [expr {$sy + $y}]]
  dict incr region_cells $region
}

# Groups: every tile where a region has enough cells, and each region's
# fullest tile where none has
set groups {}
foreach {region prefixes} $spare_regions {
  if {![llength $prefixes]} continue
  if {![dict exists $region_cells $region]} {
    error "region $region ($prefixes) has no cells"
  }
  set tiles {}
  set best ""
  set best_n 0
  dict for {key value} $sums {
    if {[lindex $key 0] ne $region} continue
    set n [lindex $value 0]
    if {$n >= $spare_tile_min_cells} { lappend tiles $key }
    if {$n > $best_n} { set best $key; set best_n $n }
  }
  if {![llength $tiles]} { set tiles [list $best] }
  set index 0
  foreach key [lsort -index 2 -integer [lsort -index 1 -integer $tiles]] {
    lassign [dict get $sums $key] n sx sy
    lappend groups [list $region $index [expr {$sx / $n}] [expr {$sy / $n}] $n]
    incr index
  }
}

# Cover the cells that the groups leave beyond the bound
# Repair buffers carry no unit, and a region's cells can lie apart from its
# tiles, so a group is added at the centre of the uncovered cells of the
# worst cell's tile until every cell lies within the planning bound of a spare
# of each kind that it needs. The bound is kept below the check's to leave
# room for the legaliser and for cells that later stages add.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} continue
  set region [region_of [$inst getName]]
  set need [expr {$region in $spare_gate_regions ? "gates" : ($region in $spare_ring_regions ? "ring" : "core")}]
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $region $need]
}
proc group_serves {group need} {
  set region [lindex $group 0]
  switch $need {
    gates { return 1 }
    ring { return [expr {$region in $::spare_ring_regions}] }
    core { return [expr {$region ni $::spare_ring_regions && $region ni $::spare_gate_regions}] }
  }
}
proc uncovered {groups logic need bound} {
  set centres {}
  foreach group $groups {
    if {[group_serves $group $need]} { lappend centres [lrange $group 2 3] }
  }
  set far {}
  foreach cell $logic {
    lassign $cell x y region cell_need
    if {$need eq "gates" ? 0 : $cell_need ne $need} continue
    set best 1e9
    foreach centre $centres {
      set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$d < $best} { set best $d; if {$d <= $bound} break }
    }
    if {$best > $bound} { lappend far [list $best {*}$cell] }
  }
  return [lsort -real -decreasing -index 0 $far]
}
set added 0
foreach need {core ring gates} {
  while 1 {
    set far [uncovered $groups $logic $need $spare_plan_distance]
    if {![llength $far]} break
    lassign [lindex $far 0] worst x y
    set col [expr {min($spare_tile_columns - 1, max(0, int(($x - $core_x0) / $tile_w)))}]
    set row [expr {min($spare_tile_rows - 1, max(0, int(($y - $core_y0) / $tile_h)))}]
    set n 0; set sx 0.0; set sy 0.0
    set counts [dict create]
    foreach cell $far {
      lassign $cell d cx cy region
      if {min($spare_tile_columns - 1, max(0, int(($cx - $core_x0) / $tile_w))) != $col} continue
      if {min($spare_tile_rows - 1, max(0, int(($cy - $core_y0) / $tile_h))) != $row} continue
      incr n; set sx [expr {$sx + $cx}]; set sy [expr {$sy + $cy}]
      if {$region ne ""} { dict incr counts $region }
    }
    if {$need eq "ring"} {
      set region [lindex $spare_ring_regions 0]
    } elseif {$need eq "gates"} {
      set region [lindex $spare_gate_regions 0]
    } else {
      set region core
      set most 0
      dict for {name count} $counts {
        if {$count > $most && [group_serves [list $name] core]} { set region $name; set most $count }
      }
    }
    set index [llength [lsearch -all -index 0 $groups $region]]
    lappend groups [list $region $index [expr {$sx / $n}] [expr {$sy / $n}] $n]
    incr added
    puts [format "cover %s: %d cells of tile (%d, %d) beyond %.0f um of a spare, worst %.1f um, group %s_%d" \
      $need $n $col $row $spare_plan_distance $worst $region $index]
    if {$added > 40} { error "covering the cells took over 40 groups" }
  }
}
puts "[llength $groups] groups, $added of them added to cover the cells"

# Create each group at its centre, in a small block of rows that the
# legaliser then moves into the nearest free sites
set created {}
set spare_count 0
foreach group $groups {
  lassign $group region index cx cy n
  set name spare_${region}_${index}
  set mix [expr {$region in $spare_gate_regions ? $spare_gate_group : $spare_full_group}]
  set tie_master [$db findMaster [dict get $spare_cells tie]]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie_0]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  dict for {kind count} $mix {
    if {$kind eq "tie"} continue
    set master [$db findMaster [dict get $spare_cells $kind]]
    if {$master eq "NULL"} { error "no cell [dict get $spare_cells $kind] for kind $kind" }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$i]
      foreach mterm [$master getMTerms] {
        # A flop's clock pin is of type CLOCK, and is tied as well
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
      lappend members $inst
    }
  }
  # Rows of four cells, 1.2 um apart, around the centre
  set k 0
  foreach inst $members {
    set x [expr {$cx + (($k % 4) - 1.5) * 1.2}]
    set y [expr {$cy + (($k / 4) - 1.5) * $row_height}]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr k
  }
  $tie_net setDoNotTouch 1
  lappend created {*}$members
  incr spare_count [llength $members]
  puts [format "group %s: %d cells at (%.1f, %.1f), %d cells of the region in its tile" \
    $name [llength $members] $cx $cy $n]
}
puts "created [llength $groups] groups, $spare_count spare cells"

# Legalise the spares alone, the design's cells held
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set created_locations [dict create]
foreach inst $created {
  dict set created_locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Displacement of the spares by the legaliser
set worst 0.0
set worst_name ""
foreach inst $created {
  lassign [dict get $created_locations [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  if {$d > $worst} { set worst $d; set worst_name [$inst getName] }
}
puts [format "worst legaliser displacement of a spare %.2f um (%s)" $worst $worst_name]

# The plan as built, for the check and the ECO flow
set listing [open $build_dir/spare_cells.txt w]
puts $listing "# spare cells as placed: name kind region group cell x_um y_um (written by flow/spare_insert.tcl)"
foreach inst $created {
  regexp {^spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> region index kind i
  set box [$inst getBBox]
  puts $listing [format "%s %s %s %s %s %.3f %.3f" [$inst getName] $kind $region $index \
    [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $listing

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
save_stage 3_place
