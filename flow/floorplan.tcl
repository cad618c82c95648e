# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAM macros by name, the activation buffer by its wider macro
set act_macros {}
set bank_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp $sram_pattern $name -> index]} {
    error "macro $name ($master) is not an SRAM wrapper's macro"
  }
  switch $master {
    fakeram_256x128 { dict set act_macros $index $inst }
    fakeram_256x64 { dict set bank_macros $index $inst }
    default { error "macro $name is a $master, which the floorplan has no place for" }
  }
}
set macro_count [expr {[dict size $act_macros] + [dict size $bank_macros]}]
puts "found [dict size $act_macros] activation and [dict size $bank_macros] adapter bank macros"
if {[dict size $act_macros] != 4 || [dict size $bank_macros] != 16} {
  error "expected 4 activation and 16 adapter bank macros, found $macro_count in all"
}
foreach index {0 1 2 3} {
  if {![dict exists $act_macros $index]} { error "activation macro $index is missing" }
}
for {set index 0} {$index < 16} {incr index} {
  if {![dict exists $bank_macros $index]} { error "adapter bank macro $index is missing" }
}

# Sum the cell area as it will be after scan replacement
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "cell area %.1f um2 with %d flops as scan flops, macro area %.1f um2" $cell_area $flop_count $macro_area]

# Lay out die, rows, macros and taps for a core area
proc build_floorplan {core_area} {
  global block dbu act_macros bank_macros
  set rows [expr {round(sqrt($core_area / $::aspect_ratio) / $::row_height)}]
  set core_height [expr {$rows * $::row_height}]
  set sites [expr {round($core_area / $core_height / $::site_width)}]
  set core_width [expr {$sites * $::site_width}]
  set die_width [expr {$core_width + 2 * $::core_margin_x}]
  set die_height [expr {$core_height + 2 * $::core_margin_y}]
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::core_margin_x $::core_margin_y \
      [expr {$::core_margin_x + $core_width}] [expr {$::core_margin_y + $core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # Place six macro pairs west to east, pins facing the channel inside each pair, over a strip for the feeder port
  set macro_width [expr {[[[dict get $act_macros 0] getMaster] getWidth] / double($dbu)}]
  set pair_width [expr {2 * $macro_width + $::macro_channel}]
  set west_space [expr {($core_width - 6 * $pair_width) / 2}]
  if {$west_space < 2 * $::macro_halo} { error "core width $core_width um leaves no room beside the macro band" }
  set band_x [expr {$::core_margin_x + round($west_space / $::site_width) * $::site_width}]
  # Start the band on the M4 pitch, so that the macros' pins lie on tracks
  set band_y [expr {ceil(($::core_margin_y + $::feed_strip) / 0.048) * 0.048}]
  set columns {}
  foreach pair {0 1} {
    lappend columns [list [dict get $act_macros [expr {2 * $pair}]]] [list [dict get $act_macros [expr {2 * $pair + 1}]]]
  }
  foreach pair {0 1 2 3} {
    lappend columns [list [dict get $bank_macros [expr {4 * $pair}]] [dict get $bank_macros [expr {4 * $pair + 1}]]]
    lappend columns [list [dict get $bank_macros [expr {4 * $pair + 2}]] [dict get $bank_macros [expr {4 * $pair + 3}]]]
  }
  foreach column $columns {
    foreach inst $column { $inst setPlacementStatus UNPLACED }
  }
  set ::pair_spans {}
  for {set pair 0} {$pair < 6} {incr pair} {
    set left [expr {$band_x + $pair * $pair_width}]
    set right [expr {$left + $macro_width + $::macro_channel}]
    foreach x [list $left $right] orient {MY R0} column [lrange $columns [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set y $band_y
      foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $::macro_stack_gap}]
      }
    }
    lappend ::pair_spans [list $left [expr {$left + $pair_width}]]
  }

  # Cut rows around the macros and add taps
  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $core_width $core_height $tap_area]
}

# Size the core twice, the second time with the measured tap density
# Once the outline is frozen the core takes the frozen size, and the starting
# utilisation that it gives is reported and checked instead.
if {[llength $frozen_outline]} {
  lassign $frozen_outline frozen_width frozen_height
  set core_area [expr {($frozen_width - 2 * $core_margin_x) * ($frozen_height - 2 * $core_margin_y)}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilisation}]
  lassign [build_floorplan $core_area] core_width core_height tap_area
  set tap_density [expr {$tap_area / ($core_width * $core_height)}]
  tapcell_ripup
  set core_area [expr {($cell_area + $macro_area) / ($target_utilisation - $tap_density)}]
}
lassign [build_floorplan $core_area] core_width core_height tap_area
set utilisation [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "starting utilisation %.2f%% (cells %.1f, taps %.1f, macros %.1f um2)" \
  [expr {100 * $utilisation}] $cell_area $tap_area $macro_area]

# Hold the die to the frozen outline
lassign $frozen_outline frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
  error [format "die %.3f x %.3f um is not the frozen outline %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}

# Fix the macros and keep a halo around each
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [dict values $act_macros] [dict values $bank_macros]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Hold the through-bus stages in strips along the side edges
set core [$block getCoreArea]
set strip [expr {round($thru_strip_width * $dbu)}]
foreach side {west east} box [list \
    [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]] \
    [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]]] {
  set region [odb::dbRegion_create $block thru_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set strip_group($side) [odb::dbGroup_create $region thru_$side]
}
set stage_count {west 0 east 0}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN} [[$inst getMaster] getName]]} continue
  lassign [trace_back [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [string match thru_in_* $source]} {
    $strip_group(west) addInst $inst
    dict incr stage_count west
  } elseif {[lsearch -glob [trace_forward [[$inst findITerm QN] getNet]] thru_out_*] >= 0} {
    $strip_group(east) addInst $inst
    dict incr stage_count east
  }
}
puts "through-bus flops held in the strips: [dict get $stage_count west] west, [dict get $stage_count east] east"
if {[dict get $stage_count west] == 0 || [dict get $stage_count east] == 0} {
  error "found no through-bus flops by their ports"
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_stack -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_top

# Join each SRAM by M5 straps over its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY} -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_stack -max_rows $stack_max_rows
pdngen

# Collect the free tracks of a pin layer, away from supply shapes on the given layers
proc free_tracks {layer_name blocking_layers from to} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $blocking_layers} continue
        set keepout [expr {round($::mesh_pin_keepout * $dbu)}]
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $from * $dbu || $track > $to * $dbu} continue
    set clear 1
    foreach range $blocked {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $track }
  }
  return $free
}

# Spread ports evenly over free tracks of one edge
proc spread_pins {ports edge layer tracks} {
  global die_width die_height dbu
  set count [llength $ports]
  set available [llength $tracks]
  if {$count > $available} { error "$count pins do not fit $available free $layer tracks on the $edge edge" }
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {[lindex $tracks [expr {int(($i + 0.5) * $available / $count)}]] / double($dbu)}]
    switch $edge {
      top    { set location [list $position $die_height] }
      bottom { set location [list $position 0] }
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
  }
  return $count
}

# Collect the ports of one interface, each port once
proc ports_of {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {[info exists ::placed_ports($name)]} { error "port $name matches two interfaces" }
    set ::placed_ports($name) 1
    lappend found $name
  }
  if {![llength $found]} { error "no port matches $pattern" }
  return $found
}

# Order ports by bus name, then by bit
proc sort_ports {ports} {
  set keyed [lmap name $ports {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name; set bit 0 }
    list $base $bit $name
  }]
  lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Through bus on both side edges, bit i at the same height
suppress_message PPL 70
set thru_tracks [free_tracks $thru_pin_layer {M8} \
  [expr {$core_margin_y + $pin_corner_keepout}] [expr {$die_height - $core_margin_y - $pin_corner_keepout}]]
set thru_in [concat [ports_of thru_in_valid] [sort_ports [ports_of {thru_in_data*}]]]
set thru_out [concat [ports_of thru_out_valid] [sort_ports [ports_of {thru_out_data*}]]]
if {[llength $thru_in] != [llength $thru_out]} { error "through bus widths differ" }
set west [spread_pins $thru_in left $thru_pin_layer $thru_tracks]
set east [spread_pins $thru_out right $thru_pin_layer $thru_tracks]
puts "placed $west through-bus pins on the west edge and $east on the east edge"

# Activation on the north west, delta on the north east
set north_tracks [free_tracks $edge_pin_layer {M5} $pin_corner_keepout [expr {$die_width / 2}]]
spread_pins [sort_ports [ports_of {act_*}]] top $edge_pin_layer $north_tracks
set north_tracks [free_tracks $edge_pin_layer {M5} [expr {$die_width / 2}] [expr {$die_width - $pin_corner_keepout}]]
spread_pins [sort_ports [ports_of {delta_*}]] top $edge_pin_layer $north_tracks

# Feeder under the bank pairs, each pair below its 128 data bits
set feed_control [sort_ports [concat [ports_of feed_tvalid] [ports_of feed_tready] [ports_of feed_tlast] [ports_of {feed_tuser*}]]]
set feed_data [sort_ports [ports_of {feed_tdata*}]]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $pair_spans [expr {2 + $pair}]] from to
  set ports [lrange $feed_data [expr {128 * $pair}] [expr {128 * $pair + 127}]]
  if {$pair == 0} { set ports [concat $feed_control $ports] }
  spread_pins $ports bottom $edge_pin_layer [free_tracks $edge_pin_layer {M5} $from $to]
}

# Ring, clock, reset and scan at the south west end, under the activation pairs
set west_ports [sort_ports [concat [ports_of clk] [ports_of rst_n] [ports_of scan_en] \
  [ports_of {scan_in*}] [ports_of {scan_out*}] [ports_of {ring_*}]]]
lassign [lindex $pair_spans 0] from
lassign [lindex $pair_spans 1] - to
spread_pins $west_ports bottom $edge_pin_layer [free_tracks $edge_pin_layer {M5} $from $to]

# Refuse ports that no interface took
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![info exists placed_ports($name)]} { error "port $name belongs to no interface edge" }
}

# Check the supply nets
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 1_floorplan
