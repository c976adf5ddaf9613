# Landler-IRC tile
include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"
patience = 2

[files]
synth = "build/irc_tile/synthesis/irc_tile.v"
def = "build/irc_tile/irc_tile_final.def"
gds = "build/irc_tile/irc_tile_final.gds"

# SRAM models for the top-level bench, which tests the tile where it stands
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, and the RTL ties the scan outputs low"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_tile.sdc"]

# Port budgets from the floorplan: 60% of the period outside the tile, the rest for the neighbour's own stage and the channel
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Send and start rules of the specification's Latency fixes section, each broken in a copy of the RTL
[[fault]]
patch = "tests/faults/direct_send_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/send_out_of_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/triangle_highest_due.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/triangle_waits_for_reads.patch"
fails = "bench"
