# Layout settings

# Design and files
set design lora_delta
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/lora_delta.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
set corners {ss ff}
set corner_tags {ss SS ff FF}
# Threshold-voltage flavours of the cells, with the suffix of their views.
# The layout stages use LVT and SLVT; the ECO on the finished layout adds RVT.
set vt_tags [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : {LVT SLVT}}]
set vt_suffixes {LVT L SLVT SL RVT R}
set cell_lefs [lmap vt $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffixes $vt]_1x_220121a.lef }]
set lib_groups {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}

# Cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN*}

# Floorplan
set sram_pattern {\.bank\\?\[(\d+)\\?\]\.sram\.macro$}
set target_utilisation 0.62
set aspect_ratio 1.6
# Outline frozen with the RTL (die width and height in um). The floorplan
# sizes the core from it in place of the utilisation above, and stops if its
# rows and sites do not give it exactly.
set frozen_outline {284.580 177.930}
set row_height 0.270
set site_width 0.054
# Margins in the ratio 1.6:1 keep the die as wide for its height as the core
set core_margin_y 1.35
set core_margin_x 2.16
set macro_channel 8.0
# Stacked bank macros: the upper macro's rd_out[0] pin lies 0.048 um above its
# edge, so abutting macros leave no M4 spacing to the lower one's blockage.
set macro_stack_gap 0.192
set feed_strip 3.24
set macro_halo 1.0
set thru_strip_width 6.0
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set macro_m5_pitch 2.88
# Narrower than the row halo, so the rails beside a macro still reach an M5 strap
set sram_grid_halo 0.5
set mesh_width 1.6
set mesh_spacing 3.8
set mesh_pitch 10.8
# Spread the via cuts, because the default arrays break V6 spacing and the M8 to M9 vias
set cut_pitch_stack 0.078
# Six cuts a stack keep the M6 and M7 pads under 640 nm tall and the V6 and
# V7 arrays alike, so V7 keeps its M7 enclosure from the pad below.
set stack_max_rows 6
set cut_pitch_top 0.114
# The platform gives M8 and M9 no resistance, which stops drop analysis
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Pins
set thru_pin_layer M6
set edge_pin_layer M5
set pin_corner_keepout 3.0
set mesh_pin_keepout 0.2

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Placement
set place_density 0.62
set async_inputs {rst_n ring_rst_n}
set scan_chains 16
set ring_clock_port ring_clk
set core_clock_port clk
set chain_columns 4
# Registers of these ports start at their pins, this far inside the core
# edge (um). The feeder's registers are left to the placer, because the strip
# under the bank pairs cannot hold them beside their port buffers.
set held_port_registers {act_* delta_* thru_*}
set port_register_inset 0.5
# Each port register's clock within this many ps of the mean at every corner
# (specification, Timing budgets), and each functional one within this many
# um of its pins
set port_window 30
set port_reach 20
