# Placement

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the registers of clk at the ports, with the pins of each
set port_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [lindex [trace_back $clock 1] 1] ne $core_clock_port} continue
  set pins {}
  lassign [trace_back [[$inst findITerm D] getNet]] kind name
  if {$kind eq "port" && $name ni $async_inputs} { lappend pins $name }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} { lappend pins {*}[trace_forward $output] }
  set held 0
  foreach pattern $held_port_registers {
    if {[llength [lsearch -all -glob $pins $pattern]]} { set held 1 }
  }
  if {$held} { dict set port_pins $inst [lsearch -all -inline -not -glob $pins scan_*] }
}

# Return the centre of a set of pins
proc pin_centre {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

# Start every port register at its pins, fixed through global placement
# Placement alone left some tens of microns away, where a slice gate or a
# crowded strip pulled them, and the tree then gave each a leaf of its own.
# Detailed placement legalises them beside the pins.
set inset [expr {round($port_register_inset * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
dict for {inst pins} $port_pins {
  lassign [pin_centre $pins] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "[dict size $port_pins] port registers placed at their pins"

# Lift the through-bus strips while their flops are fixed
# The global placer fails on a group without a movable cell, so the strips
# are taken off for that step and put back for legalisation.
set lifted {}
foreach group [$block getGroups] {
  set members [$group getInsts]
  if {![llength $members] || [lsearch -exact -not [lmap inst $members { dict exists $port_pins $inst }] 1] >= 0} continue
  set region [$group getRegion]
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  lappend lifted [list [$group getName] [$region getName] $boxes $members]
  foreach inst $members { $group removeInst $inst }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density
dict for {inst pins} $port_pins { $inst setPlacementStatus PLACED }
foreach item $lifted {
  lassign $item group_name region_name boxes members
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members { $group addInst $inst }
}
puts "[llength $lifted] strips lifted for global placement"

# Stitch the chains on the global placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# Legalise
detailed_placement
improve_placement
check_placement
global_connect

# Report how far the port registers lie from their pins
set distances {}
dict for {inst pins} $port_pins {
  lassign [pin_centre $pins] x y
  set box [$inst getBBox]
  lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
}
set distances [lsort -real $distances]
puts [format "port registers from their pins: median %.1f um, worst %.1f um" \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

# Report the buffer tree of scan_en
proc count_tree {net depth} {
  global tree_buffers tree_fanout tree_depth
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      count_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
  set tree_depth [expr {max($tree_depth, $depth)}]
}
set tree_buffers 0
set tree_fanout 0
set tree_depth 0
count_tree [[$block findBTerm scan_en] getNet] 0
puts "scan_en tree: $tree_buffers buffers and inverters, largest fanout $tree_fanout, depth $tree_depth"

# Report setup at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_cell_usage
puts "setup, where the slow corner binds"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout}

# Report hold at the fast corner into the SRAM inputs
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend sram_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts "hold at the fast corner into [llength $sram_inputs] SRAM inputs"
report_checks -path_delay min -scenes ff -to $sram_inputs -sort_by_slack -group_path_count 1
with_output_to_variable ends {
  report_checks -path_delay min -scenes ff -to $sram_inputs -format end \
    -slack_max 0 -group_path_count 100000 -endpoint_path_count 1
}
set misses [llength [regexp -all -inline -line {^\S+/\S+\s+.*-\d+\.\d+\s*\(VIOLATED\)$} $ends]]
puts "SRAM inputs missing hold at the fast corner: $misses"

save_stage 3_place
