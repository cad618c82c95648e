# LoRA delta unit, release 1.6: release 1.3's flow with ECO spare cells in the base layers
include = "signoff/lora_delta.limits.toml"
design = "design.json"

# A flat block of about 82,000 placed cells takes longer than the default time-outs
patience = 2

# The closing stage reads sign-off's parasitics of the routed layout before
# it, from a run of this file with -D layout=build/spare
[vars]
layout = "build/spare/final"

[files]
synth = "build/synth/lora_delta.v"
def = "$layout/lora_delta.final.def"
gds = "$layout/lora_delta.gds"

# The release drops into a chip built with release 1.3 or 1.4. It starts
# from release 1.3's restitched placement of this RTL (run R8's flow) and
# adds the spare groups before the clock tree, so the tree, routing and
# repair are built anew; only the block's outline and pins are kept. The
# start is release 1.3's routed layout of this RTL before its closing stage,
# which moves no pin, because on this RTL that stage leaves router
# violations and its final layout is not built.
[frozen]
start = "build/close/lora_delta.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the release keeps the outline, pins and pin order of releases 1.3 and 1.4; spare groups are added to the restitched placement before the clock tree, which is built anew with the routing and repair"

# Placed cells: release 1.3's bound of 92,000 with the 1,236 planned spare
# cells on top (Specification, section Spare cells)
[[goal]]
figure = "placed_cells"
max = 93236

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clock and reset inputs, driven like every other port
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "delta_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "thru_in_*"
modes = ["shift"]
input_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "thru_out_*"
modes = ["shift"]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports, shift mode: each side of a chain end takes 40% of the 10 ns period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports, functional mode: the chain ends carry the through-bus budget
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan enable settles a whole period ahead of any capture edge
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, stitched into 16 chains after global placement and restitched by clock gate before the clock tree; the RTL ties scan_out low"

# Handshake signals between the slot table's master copy and the core copy
[[crossing]]
scheme = "synchroniser"
from = ["crossing.table_req*", "crossing.status_req*"]
reason = "ring_clk requests of the table transfer and the status snapshot, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["crossing.table_ack*", "crossing.status_ack*", "crossing.reload*"]
reason = "clk acknowledges and the reload request after a core reset, each into a two-flop synchronizer on ring_clk"

# Buses held stable while their request is high
[[crossing]]
scheme = "qualified"
from = ["crossing.table_held*"]
gated_by = ["crossing.sync_table_req.q*"]
reason = "the slot table and lane enables are held while the table request is high, and the core copy loads them only on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["crossing.status_held*"]
gated_by = ["crossing.sync_status_ack.q*"]
reason = "the status snapshot is held from the acknowledge until the next request, and the ring copy loads it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a two-flop reset synchronizer in its own domain and then used as a synchronous reset"


[power]
# No sources are named, so the check feeds each M9 supply pin over its whole
# length. The straps are the block's only supply connection, the accelerator's
# grid must join every one of them, and where its bumps fall is the chip's
# choice. The chip's own drop is budgeted against what this check leaves of
# the limit (integration notes, section Power).

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["feed_tlast"]
reason = "the beat index in feed_tuser marks the last beat of an image (beat 127), so TLAST only frames the stream for the fabric"

# Hand-off views, built by make handoff from the final database
[[rebuilt]]
committed = "handoff/lora_delta.lef"
built = "build/handoff/lora_delta.lef"

[[rebuilt]]
committed = "handoff/lora_delta_*.lib"
built = "build/handoff/lora_delta_*.lib"

[[rebuilt]]
committed = "handoff/lora_delta_*.sdc"
built = "build/handoff/lora_delta_*.sdc"
