# Clock arrivals of the routed block

source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(HANDOFF_CORNER)

# Load the routed block at one corner
read_corner_views $corner
read_db $routed_db
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $routed_spef

# Write the mean arrival of each clock at the registers
set channel [open $handoff_work/arrival_$corner.txt w]
foreach clock [list $core_clock_port $ring_clock_port] {
  set arrival [mean_clock_arrival $clock]
  puts $channel [format "%s %.3f" $clock $arrival]
  puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $arrival]
}
close $channel
