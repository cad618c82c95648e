# Settings of release 1.4's closing stage: release 1.3's, and strings of
# buffers on short nets taken out before the repairs

source [file join [file dirname [info script]] settings_close.tcl]

# Largest distance from a buffer's driver to its load, um, at which the
# closing stage takes the buffer out when both are buffers
# The eco stage's slew repair left strings of BUFx2 on nets of under 1.3 fF
# on the through bus of run R9 (eight in 16 um on its worst setup path, about
# 18 ps each). 20 um of wire on M2 to M5 is a few fF, which the driving buffer
# takes in a few ps. Repeaters of long wires stand 27 um or more from either
# neighbour on R9 and stay.
set close_trim_span 20

# The clock buffers of the through bus's stage 1 at RVT, on the closed layout
# (flow/swaps.tcl): the 48 buffers behind the 16 stage-1 slice gates and
# the one buffer that clocks the stage-1 valid register. On run R12's
# sign-off parasitics this moves these registers from 26.3 to 34.6 ps ahead
# of the mean at SS to 15.3 to 22.6 ps, around the 18 ps that the tree is
# asked for, and from 12.9 to 26.4 ps to 9.1 to 22.3 ps at FF.
set bus_stage1_gate_pattern {thru.gen_slice*stage1_gate.icg}
set bus_stage1_valid_pattern {thru.stage1_valid*}
set bus_stage1_clock_cells 49
set bus_stage1_clock_flavour R

# The feeder's input delay cells in the faster flavour where setup at SS on
# the router's extraction is under feed_setup_keep ps, as long as hold at FF
# keeps feed_hold_keep ps (the eco stage's hold margin, since sign-off's
# extraction makes a delay cell on a port path faster than the router's)
set feed_swap_ports {feed_*}
set feed_swap_cells {HB*_ASAP7_75t_L}
set feed_swap_flavour SL
set feed_setup_keep 10
set feed_hold_keep 10
