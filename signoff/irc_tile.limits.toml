# Landler-IRC tile, the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the tile's estimate of 28,000 cells
cells = 56000

[limits]
# the tile's share of the 2% static drop per rail
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# the tile's outline at RTL freeze: core sized for 58% routed utilization
[[goal]]
figure = "die_area_um2"
max = 22200
