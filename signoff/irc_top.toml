# Landler-IRC top level
include = "signoff/irc_top.limits.toml"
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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, and the RTL ties the scan outputs low"
