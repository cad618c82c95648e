# Spare cells of release 1.4: the plan that the spare stage builds and
# make spare-check reads back (Specification, section Spare cells)

# Kinds, each with its cell (LVT, in no bar of the flow) and its count in a
# full group. The kit has no two-input multiplexer: a select is AO22 with one
# select leg through the group's inverter.
set spare_cells {
  inv   INVx2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  mux   AO22x1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
}
# A full group: the largest fix planned in one unit, 13 gates and 2 flops
# (Specification, section Spare cells), and the tie that holds their inputs
set spare_full_group {inv 2 buf 2 nand2 2 nor2 2 aoi21 1 oai21 1 xnor2 2 mux 1 flop 2 tie 1}
# Beside the through-bus strips gates only: the bus's two-cycle latency is
# fixed, so a fix there adds no register
set spare_gate_group {inv 2 buf 2 nand2 2 nor2 2 aoi21 1 oai21 1 xnor2 2 mux 1 tie 1}

# Regions, by the leading part of the instance names of their units
set spare_regions {
  lane0 {lane[0]}
  lane1 {lane[1]}
  lane2 {lane[2]}
  lane3 {lane[3]}
  lane4 {lane[4]}
  lane5 {lane[5]}
  lane6 {lane[6]}
  lane7 {lane[7]}
  xbar  {arbiter banks}
  sched {sched crossing core_reset}
  feed  {feed}
  act   {activation collector}
  ring  {ring ring_reset slots}
  thru  {thru thru_west}
  core  {}
}
# Region core has no unit of its own: its groups serve the cells that no
# unit's name claims (repair and hold buffers, logic at the top level) where
# no unit's group reaches them.
# Regions whose groups hold gates only
set spare_gate_regions {thru}
# Regions whose flops are clocked by ring_clk once used
set spare_ring_regions {ring}

# Groups stand on a grid of tiles over the core: a region gets a group at
# the centre of its cells in every tile where it has at least
# spare_tile_min_cells cells, and at least one group in all.
set spare_tile_columns 8
set spare_tile_rows 5
set spare_tile_min_cells 250

# Largest distance from a logic cell to the nearest spare of each kind that
# its region plans, um (Manhattan): the reach of the weakest spare at SS with
# 20% of the slew limit kept back, over a detour of 1.25
# (scripts/spare_reach.py --limit 256 gives 89.8 um for NAND2x1)
set spare_max_distance 89.0
# The stage plans to a tighter bound, which leaves room for the legaliser
# (up to 11 um) and for cells that later stages add beside their nets
set spare_plan_distance 75.0
