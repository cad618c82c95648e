# Scan chains restitched by clock gate

source [file join [file dirname [info script]] common.tcl]

# Start from the placed layout of the first stitch
read_timing_views
read_db $::env(RESTITCH_START)
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Find each scan flop's clock domain and clock gate
set domains [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [trace_back $clock_net 1] kind root
  if {$kind ne "port" || $root ni [list $core_clock_port $ring_clock_port]} {
    error "[$inst getName] is clocked from $kind $root, not from $core_clock_port or $ring_clock_port"
  }
  dict set domains $inst $root
  lassign [trace_back $clock_net] kind gate
  dict set gates $inst [expr {$kind eq "cell" ? [$gate getName] : $gate}]
}

# Mark the first synchroniser stages
set first_stage [dict create]
foreach inst [dict keys $domains] {
  lassign [trace_back [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in $async_inputs} {
    dict set first_stage $inst 1
  } elseif {$kind eq "cell" && [dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst]} {
    dict set first_stage $inst 1
  }
}
puts "found [dict size $domains] scan flops behind [llength [lsort -unique [dict values $gates]]] clock gates and roots, [dict size $first_stage] first synchroniser stages"

# Centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order flops from a point, each time to the nearest one left
proc nearest_order {flops start} {
  global points
  set left [dict create]
  foreach inst $flops { dict set left $inst [dict get $points $inst] }
  set order {}
  set here $start
  while {[dict size $left]} {
    set best ""
    set best_distance 1e9
    dict for {inst point} $left {
      set d [distance $here $point]
      if {$d < $best_distance} { set best $inst; set best_distance $d }
    }
    lappend order $best
    set here [dict get $left $best]
    dict unset left $best
  }
  return $order
}

# Shorten an ordered path by reversing stretches of it, its first flop kept
proc untangle {order} {
  global points
  set count [llength $order]
  if {$count < 4} { return $order }
  set xy [lmap inst $order { dict get $points $inst }]
  for {set pass 0} {$pass < $::untangle_passes} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $xy [expr {$i - 1}]] ax ay
      lassign [lindex $xy $i] bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $xy $j] cx cy
        set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j < $count - 1} {
          lassign [lindex $xy [expr {$j + 1}]] dx dy
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0.01} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set xy [lreplace $xy $i $j {*}[lreverse [lrange $xy $i $j]]]
          lassign [lindex $xy $i] bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} { break }
  }
  return $order
}

# Walk the clock gates of a domain, each time to the gate whose nearest flop
# lies closest to the end of the walk so far, and order that gate's flops from there
proc gate_walk {flops start} {
  global gates points
  set groups [dict create]
  foreach inst $flops { dict lappend groups [dict get $gates $inst] $inst }
  set order {}
  set here $start
  while {[dict size $groups]} {
    set best ""
    set best_distance 1e9
    dict for {gate members} $groups {
      foreach inst $members {
        set d [distance $here [dict get $points $inst]]
        if {$d < $best_distance} { set best $gate; set best_distance $d }
      }
    }
    set part [untangle [nearest_order [dict get $groups $best] $here]]
    lappend order {*}$part
    set here [dict get $points [lindex $part end]]
    dict unset groups $best
  }
  return $order
}

# Find the nets at the chain ends, behind the port buffers
proc port_buffer_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "$port does not drive exactly one port buffer"
  }
  [[[lindex $loads 0] getInst] findITerm Y] getNet
}
proc port_buffer_input {port} {
  set driver [net_driver [[[ord::get_db_block] findBTerm $port] getNet]]
  if {$driver eq "" || [string match *dbBTerm* $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$port is not driven by a port buffer"
  }
  [$driver getInst] findITerm A
}
set heads {}
set tails {}
set port_x 0.0
set port_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [port_buffer_net "scan_in\[$chain\]"]
  lappend tails [port_buffer_input "scan_out\[$chain\]"]
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set port_x [expr {$port_x + [$box xMin] / 1000.0 / $scan_chains}]
  set port_y [expr {$port_y + [$box yMin] / 1000.0 / $scan_chains}]
}

# Order the flops by gate, the ring flops into the last chain
set points [dict create]
foreach inst [dict keys $domains] { dict set points $inst [centre $inst] }
set core_flops {}
set ring_flops {}
dict for {inst root} $domains {
  if {$root eq $core_clock_port} { lappend core_flops $inst } else { lappend ring_flops $inst }
}
if {![llength $ring_flops]} { error "no flop on $ring_clock_port for the last chain" }
# Start both walks at the middle of the scan inputs, then cut the core walk
# into chains of equal length
set untangle_passes 8
set core_chains [expr {$scan_chains - 1}]
set walk [gate_walk $core_flops [list $port_x $port_y]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $walk] / $core_chains}]
  set last [expr {($chain + 1) * [llength $walk] / $core_chains - 1}]
  lappend chains [lrange $walk $first $last]
}
lappend chains [gate_walk $ring_flops [list $port_x $port_y]]

# Keep a first synchroniser stage off the end of each chain
set ordered {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  set swap $last
  while {$swap >= 0 && [dict exists $first_stage [lindex $flops $swap]]} { incr swap -1 }
  if {$swap < 0} { error "a chain holds only first synchroniser stages" }
  if {$swap != $last} {
    set end [lindex $flops $last]
    lset flops $last [lindex $flops $swap]
    lset flops $swap $end
  }
  lappend ordered $flops
}

# Take the old chains apart
set loose {}
foreach inst [dict keys $domains] {
  set si [$inst findITerm SI]
  lappend loose [$si getNet]
  $si disconnect
}
foreach tail $tails {
  lappend loose [$tail getNet]
  $tail disconnect
}

# Remove the repeaters that only drove the old chains, but not the port buffers
proc prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} return
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getBTerms]]} return
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::pruned
  prune $input
}
set pruned 0
foreach net [lsort -unique $loose] { prune $net }
puts "removed $pruned repeaters of the old chains"

# Connect each chain from its scan input to its scan output
set listing [open $build_dir/scan_chains.txt w]
set gate_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [lindex $heads $chain]
  set position 0
  set previous ""
  foreach inst [lindex $ordered $chain] {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $net
    }
    if {$previous ne "" && [dict get $gates $previous] ne [dict get $gates $inst]} { incr gate_changes }
    set previous $inst
    puts $listing "$chain $position [dict get $domains $inst] [$inst getName]"
    incr position
  }
  [lindex $tails $chain] connect $net
  puts "chain $chain: [llength [lindex $ordered $chain]] flops on [dict get $domains [lindex $ordered $chain 0]]"
}
close $listing
puts "neighbours behind different clock gates: $gate_changes"

# Repair slew and load on the new chain nets, with every placed cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Report the wire of the chains
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
save_stage 3_place
