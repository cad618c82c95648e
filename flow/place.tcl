# Placement

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan
set block [ord::get_db_block]

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density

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
