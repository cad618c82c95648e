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
