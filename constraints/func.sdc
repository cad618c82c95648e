# LoRA delta unit, functional mode

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# The layout flow sets scan_en_free to 1, so that the shift paths are timed
# and get hold repair there.
if {![info exists scan_en_free] || !$scan_en_free} {
  # Functional mode holds every scan flop and clock gate on its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
# The fakeram views are typical only, so their delays get twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# clk: activation in
set act_inputs [get_ports {act_tvalid act_tdata[*] act_tuser[*] act_tlast}]
set_input_delay {*}$core_clock -max 333 $act_inputs
set_input_delay {*}$core_clock -min 0 $act_inputs
set_output_delay {*}$core_clock -max 333 [get_ports act_tready]
set_output_delay {*}$core_clock -min 0 [get_ports act_tready]

# clk: delta out
set delta_outputs [get_ports {delta_tvalid delta_tdata[*] delta_tid[*] delta_tuser[*] delta_tlast}]
set_input_delay {*}$core_clock -max 333 [get_ports delta_tready]
set_input_delay {*}$core_clock -min 0 [get_ports delta_tready]
set_output_delay {*}$core_clock -max 333 $delta_outputs
set_output_delay {*}$core_clock -min 0 $delta_outputs

# clk: factor feeder
set feed_inputs [get_ports {feed_tvalid feed_tdata[*] feed_tuser[*] feed_tlast}]
set_input_delay {*}$core_clock -max 458 $feed_inputs
set_input_delay {*}$core_clock -min 0 $feed_inputs
set_output_delay {*}$core_clock -max 458 [get_ports feed_tready]
set_output_delay {*}$core_clock -min 0 [get_ports feed_tready]

# clk: through bus
set thru_inputs [get_ports {thru_in_valid thru_in_data[*]}]
set thru_outputs [get_ports {thru_out_valid thru_out_data[*]}]
set_input_delay {*}$core_clock -max 417 $thru_inputs
set_input_delay {*}$core_clock -min 0 $thru_inputs
set_output_delay {*}$core_clock -max 417 $thru_outputs
set_output_delay {*}$core_clock -min 0 $thru_outputs

# clk: scan chains 0 to 14
# In functional mode the chain ends are plain register paths. They get the
# through bus budget, which keeps them timed for hold without binding placement.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 417 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 417 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# clk: scan enable
# The enable settles well before the capture edge, so its buffer tree gets the
# whole period. It only matters where the flow leaves scan_en free.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2250 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ring_clk: scan chain 15
set_input_delay {*}$ring_clock -max 2250 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 2250 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Each crossing is a two-flop synchronizer or a
# bus held stable behind one, so its wire is bounded by one core period
# without clock latency, and hold does not apply.
# Bound the core to ring crossings (acknowledges, reload request, held status).
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring to core crossings (requests and the held slot table).
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n reach only the first stage of their own reset
# synchronizers. Bound the wire like a crossing.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset inputs have no clock, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
