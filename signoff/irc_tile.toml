# Landler-IRC tile
include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"
patience = 2

[files]
synth = "build/irc_tile/synthesis/irc_tile.v"
def = "build/irc_tile/irc_tile_final.def"
gds = "build/irc_tile/irc_tile_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, and the RTL ties the scan outputs low"
