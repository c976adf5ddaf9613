# Landler-IRC top level
include = ["signoff/irc_top.limits.toml", "signoff/irc_top.power.toml"]
design = "designs/irc_top.json"
patience = 4

[files]
synth = "build/irc_top/synthesis/irc_top.v"
def = "build/irc_top/irc_top_final.def"
gds = "build/irc_top/irc_top_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "irc_tile"
lef = "build/irc_top/tile/irc_tile.lef"
gds = "build/irc_top/tile/irc_tile.gds"
lib = { slow = "build/irc_top/tile/irc_tile_slow.lib", fast = "build/irc_top/tile/irc_tile_fast.lib", typical = "build/irc_top/tile/irc_tile_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top.sdc"]

# Views that the flow rebuilds
[[rebuilt]]
committed = "signoff/irc_top.power.toml"
built = "build/irc_top/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, and the RTL ties the scan outputs low"
