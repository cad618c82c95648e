# Clock tree synthesis

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

open_stage 3_place
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer $clock_wire_layer

# Find the SRAM pins and the registers at the ports
set sram_clocks {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getName] eq "clk"} {
      lappend sram_clocks $pin
    } elseif {[$iterm isInputSignal]} {
      lappend sram_inputs $pin
    }
  }
}
set port_registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[lindex [trace_back [[$inst findITerm CLK] getNet] 1] 1] ne $core_clock_port} continue
  lassign [trace_back [[$inst findITerm D] getNet]] kind name
  if {$kind eq "port" && $name ni $async_inputs} {
    dict set port_registers [$inst getName] input
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [trace_forward $net]]} {
    dict set port_registers [$inst getName] output
  }
}
puts "[llength $sram_clocks] SRAM clock pins, [dict size $port_registers] port registers"

# Ask for the SRAM clocks ahead of the registers
# With the tool layer's options the tree builder builds a pin latency as skew
# on that branch and then drops it. Without them the SRAM clocks come out
# balanced with the registers, and the read path loses its early start.
set_clock_latency -$sram_clock_lead $sram_clocks

# Ask for the through-bus input registers ahead of the mean arrival
# The input's hold check then gets that time in place of delay cells, and the
# trunk needs less padding to these registers. They stay inside the port window.
set lead_pins [get_pins -of_objects [get_cells $input_lead_pattern] -filter "name == CLK"]
set_clock_latency -$input_clock_lead $lead_pins
puts "[llength $lead_pins] input registers asked for $input_clock_lead ps early"

# Build the trees of clk and ring_clk from their ports
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$cts_options
unset_clock_latency $sram_clocks
unset_clock_latency $lead_pins
report_cts

# Check that each clock got a tree, since a small one can be left without
foreach port [list $core_clock_port $ring_clock_port] {
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffered }
  }
  puts "$port drives $loads pins, $buffered of them clock buffers"
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name ${port}_root -net_name ${port}_root
  }
}

# Size down the free-running clock buffers at the ends of the trunk
# The tree builder gives each clock gate a trunk cell of its own, sized like
# the trunk, but a few gate clock pins close by need little drive, and these
# cells switch in every cycle of every load.
proc free_running_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set buffered 0
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} { incr buffered }
    }
    if {$buffered} {
      lappend leaves {*}[free_running_leaves $out]
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}
set small_master [[ord::get_db] findMaster $clock_leaf_small]
set resized 0
foreach inst [free_running_leaves [[$block findBTerm $core_clock_port] getNet]] {
  set out [[$inst findITerm Y] getNet]
  set loads [expr {[llength [$out getITerms]] - 1}]
  set box [$out getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  if {$loads <= $clock_leaf_small_loads && $span <= $clock_leaf_small_span} {
    $inst swapMaster $small_master
    incr resized
  }
}
puts "$resized free-running clock buffers sized down to $clock_leaf_small"

# Size down the buffers behind the through-bus slice gates
# Each drives about 30 stage registers beside its gate, which the smaller cell
# serves well within the slew limit.
set bus_master [[ord::get_db] findMaster $bus_clock_buffer]
set resized 0
foreach gate [get_cells $bus_gate_pattern] {
  set net [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $bus_master
      incr resized
    }
  }
}
puts "$resized buffers behind the through-bus gates sized down to $bus_clock_buffer"

# Time the ports against the built tree
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Report the arrival at a clock pin, midway between early and late
proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# Report the tree against the plan at each corner
foreach scene $corners {
  set mean [mean_clock_arrival $core_clock_port $scene]
  set leads [lmap pin $sram_clocks { expr {$mean - [pin_arrival $pin $scene]} }]
  set offsets {input {} output {}}
  dict for {name direction} $port_registers {
    dict lappend offsets $direction [expr {[pin_arrival [get_pins $name/CLK] $scene] - $mean}]
  }
  set all [concat {*}[dict values $offsets]]
  puts [format "%s: mean arrival %.1f ps, SRAM clocks %.1f to %.1f ps early, port registers within %.1f ps" \
    $scene $mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [tcl::mathfunc::max {*}[lmap offset $all { expr {abs($offset)} }]]]
  dict for {direction list} $offsets {
    puts [format "%s: %s registers %.1f to %.1f ps from the mean" $scene $direction \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
}
report_clock_skew

# Repair setup, then hold with a margin for routing
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells

# Legalise the new cells
detailed_placement
check_placement

# Report timing at each corner
estimate_parasitics -placement
report_design_area
foreach scene $corners {
  foreach delay {max min} {
    puts "$scene $delay"
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
puts "hold into the SRAM inputs"
foreach scene $corners {
  report_checks -scenes $scene -path_delay min -to $sram_inputs -group_path_count 1 -format end
}
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -group_path_count 3

save_stage 4_cts
