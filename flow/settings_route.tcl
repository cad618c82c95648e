# Clock tree and routing settings

# Clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_skew_limit 30
# The read path gets this much of early clock at the SRAMs, at the slow corner
set sram_clock_lead 60
# The through-bus input registers get this much early clock at the slow
# corner, inside the port window
set input_clock_lead 18
set input_lead_pattern {thru.gen_slice*stage1_data* thru.stage1_valid*}

# Free-running clock buffers at the trunk's ends with this many loads or
# fewer, within this span in um, take the small cell
set clock_leaf_small BUFx4f_ASAP7_75t_SL
set clock_leaf_small_loads 4
set clock_leaf_small_span 40

# Buffers behind the through-bus slice gates
set bus_gate_pattern {thru.gen_slice*_gate.icg}
set bus_clock_buffer BUFx6f_ASAP7_75t_SL

# Timing repair
set setup_margin 0
set hold_margin 5
# Pad hold with the kit's delay cells, barred elsewhere for their weak drive
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Slew and load kept in hand at global routing for the detours of detailed routing
# With 20% a few nets beside the SRAMs came out of detailed routing just over
# the slew limit, and buffering them on the routed layout made new detours.
set slew_margin 30
set cap_margin 30

# Repair on the routed layout, against extracted wires
set eco_slew_margin 20
set eco_cap_margin 20
set eco_rounds 4
# Sign-off's extraction gives the wires less capacitance than the router's,
# so a delay cell on a port path is faster there. With 5 ps two input paths
# missed hold at sign-off by 0.7 ps.
set eco_hold_margin 10

# Global routing
# Capacity kept back on each layer, highest on M2 and M3, where pins are reached
set layer_adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20}

# Most calls of the detailed router
set router_calls 4

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Stream out
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffixes $vt]_220121a.gds }]
set empty_cells {fakeram.*}

# A layout variant's own settings
if {[info exists ::env(FLOW_VARIANT_SETTINGS)]} {
  source $::env(FLOW_VARIANT_SETTINGS)
}

# Options of the router beyond OpenROAD's, which the tool layer gives
set cts_options {}
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
