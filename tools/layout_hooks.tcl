# Router options beyond OpenROAD's

# Bound the skew of the clock trees, and build the SRAM clock lead into the tree
set cts_options [list -max_skew $clock_skew_limit -latency_as_skew]

# Pad only the ends that miss the hold margin
# Without this the repair also pads ends that already meet it, which on the
# routed layout added over 3,000 delay cells in one round for two misses.
set hold_repair_options [list -hold_missed_only]
