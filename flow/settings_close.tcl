# Settings of the layout closed on sign-off's parasitics

# Repair on the routed layout pads only the router's own hold misses. The
# closing stage then pads hold against sign-off's parasitics, where the
# router's extraction read up to 7.7 ps more hold slack on run R7.
set eco_hold_margin 0

# Hold margin of the closing stage, ps
# On sign-off's parasitics only the nets that the repair splits are estimated.
# It covers their wires once routed, which the router's extraction of R7 put
# within 3.9 ps of sign-off's at 99% of the hold ends.
set close_hold_margin 4

# Through bus at RVT by slack, on sign-off's parasitics
set close_vt_swaps 1
set vt_setup_keep 25
set vt_rounds 12
# The library's output slew limit, ps
set vt_slew_limit 320
