# Landler-IRC top level, the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 18,000 cells
cells = 36000

[limits]
# the top's share of the 2% static drop per rail
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 4.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# residual and channel streams
[[timing.port]]
name = ["res_*", "chn_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# weight stream
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: one group per 3,600/N cycles
[[goal]]
figure = "group_interval"
value = "bench_group_cycles * bench_mac_cells"
max = 3600

# the top's outline at RTL freeze: a 1.6:1 rectangle around eight tiles with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 282000
