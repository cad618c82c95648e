# Scan chain stitching by location

set block [ord::get_db_block]

# Sort flops along columns, up one column and down the next
proc snake {flops columns} {
  set by_x [lsort -real -index 1 $flops]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -real -index 2 [lrange $by_x $first $last]]
    if {$column % 2} { set part [lreverse $part] }
    lappend order {*}$part
  }
  return $order
}

# Sort the scan flops by clock domain
set domains {}
set first_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [trace_back [[$inst findITerm CLK] getNet] 1] kind root
  if {$kind ne "port" || $root ni [list $core_clock_port $ring_clock_port]} {
    error "[$inst getName] is clocked from $kind $root, not from $core_clock_port or $ring_clock_port"
  }
  dict set domains $inst $root
}
foreach inst [dict keys $domains] {
  lassign [trace_back [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in $async_inputs} {
    dict set first_stage $inst 1
  } elseif {$kind eq "cell" && [dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst]} {
    dict set first_stage $inst 1
  }
}
puts "found [dict size $domains] scan flops, [dict size $first_stage] of them first synchroniser stages"

# Split the core flops into balanced chains by location, the ring flops into the last chain
set core_flops {}
set ring_flops {}
dict for {inst root} $domains {
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$root eq $core_clock_port} { lappend core_flops $entry } else { lappend ring_flops $entry }
}
if {![llength $ring_flops]} { error "no flop on $ring_clock_port for the last chain" }
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [lmap entry [snake [lrange $core_flops $first $last] $chain_columns] { lindex $entry 0 }]
}
lappend chains [lmap entry [snake $ring_flops 2] { lindex $entry 0 }]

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

# Remove a net and the cells that only drove it, back to the ties
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_net $input }
  }
}

# Connect each chain from its scan_in port to its scan_out port
set listing [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "scan port of chain $chain is missing" }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set position 0
  foreach inst [lindex $ordered $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $net
    }
    puts $listing "$chain $position [dict get $domains $inst] [$inst getName]"
    incr position
  }

  # The scan outputs come tied off from synthesis, so drop that tie
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} { remove_dead_net $tied }
  $output connect $net
  puts "chain $chain: [llength [lindex $ordered $chain]] flops on [dict get $domains [lindex $ordered $chain 0]]"
}
close $listing
