# LoRA delta unit, scan shift mode

# Clocks
# Shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# Functional ports
# The neighbours' delays do not change with the clock, so the functional
# budgets stay as they are. At 10 ns they leave ample room.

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
# Each side of a chain end takes 40% of the shift period, so two blocks whose
# chains join directly leave 2 ns for the wire and repeaters between them.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# clk: scan enable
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
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and ring_clk
# The clocks stay asynchronous in shift mode, and no chain crosses between
# them. The functional crossings keep their bound of one core period without
# clock latency, as in functional mode, and hold does not apply.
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
