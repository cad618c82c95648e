# Settings of the closed layout with the through bus left at LVT and SLVT

source [file join [file dirname [info script]] settings_close.tcl]
set close_vt_swaps 0
