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

# Crossings between the clocks and from the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.cross_acknowledge", "u_register_port.cross_request"]
reason = "the register port's request and acknowledge, each through a two-flop synchronizer of the far clock"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_reg.u_synchronizer.first_stage"]
reason = "reg_clk domain reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.u_synchronizer.first_stage"]
reason = "clk domain reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_clk.u_synchronizer.second_stage"]
reason = "the clk domain's synchronized reset, which the register port reads so that an access completes at once while clk is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.cross_write", "u_register_port.cross_wdata", "u_register_port.cross_addr"]
reason = "the access's direction, data and address, held stable for the whole handshake and taken once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.cross_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "the read data, held stable until the request falls and taken once the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chains, shifted only while scan_en is high; the functional mode holds scan_en low"
