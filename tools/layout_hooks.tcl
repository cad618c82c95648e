# Router options beyond OpenROAD's

# Bound the skew of the clock trees, and build the SRAM clock lead into the tree
set cts_options [list -max_skew $clock_skew_limit -latency_as_skew]
