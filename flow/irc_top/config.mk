# Top layout settings

export DESIGN_NAME = irc_top
export DESIGN_NICKNAME = irc_top
export PLATFORM = asap7
export SDC_FILE = $(IRC_ROOT)/constraints/irc_top.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Tile and SRAM views
# flow/Makefile.top names the tile's views, the SRAMs' come from the kit, which has a typical view only.
export TOP_TILE_LEF := $(IRC_ROOT)/$(TOP_TILE_LEF)
export TOP_TILE_SLOW_LIBERTY := $(IRC_ROOT)/$(TOP_TILE_SLOW_LIBERTY)
export TOP_TILE_FAST_LIBERTY := $(IRC_ROOT)/$(TOP_TILE_FAST_LIBERTY)
TOP_SRAM_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBERTY) $(TOP_TILE_SLOW_LIBERTY)

# Cells and corners
# RVT comes first, so that flops, ties and repair buffers start in RVT; LVT and SLVT serve late paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBERTY) $(TOP_TILE_SLOW_LIBERTY)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBERTY) $(TOP_TILE_FAST_LIBERTY)

# Outline
# flow/irc_top/outline.tcl derives the die from the tile's size, and the macro placement from both.
TOP_OUTLINE = tclsh $(IRC_ROOT)/flow/irc_top/outline.tcl
export DIE_AREA := $(shell $(TOP_OUTLINE) die $(TOP_TILE_LEF))
export CORE_AREA := $(shell $(TOP_OUTLINE) core $(TOP_TILE_LEF))

# Layers
# Signals stay on M2 to M7, since M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Floorplan, macros, pins, scan flops and power grid
export POST_FLOORPLAN_TCL = $(IRC_ROOT)/flow/irc_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(IRC_ROOT)/flow/irc_top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(IRC_ROOT)/flow/irc_top/power_grid.tcl
export POST_PDN_TCL = $(IRC_ROOT)/flow/irc_top/power_finish.tcl
export POWER_SOURCES_FILE = $(IRC_ROOT)/build/irc_top/power_sources.toml

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(IRC_ROOT)/flow/irc_top/place.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL = $(IRC_ROOT)/flow/irc_top/repair.tcl

# Clock tree
# flow/irc_top/clock_trunk.tcl builds the trunk and the spine's trees ahead of the stock step, which
# then keeps them, and flow/irc_top/clock_leaves.tcl hangs the SRAMs on the register tree. Every
# clock cell is LVT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(IRC_ROOT)/flow/irc_top/clock_trunk.tcl
export CTS_ARGS = -keep_tree -apply_ndr none
export TRUNK_CELL = BUFx16f_ASAP7_75t_L
export TRUNK_TAP_CELL = BUFx12f_ASAP7_75t_L
export TRUNK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TRUNK_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export TRUNK_SPINE_LAG = 21
export TRUNK_DELAY_LIMIT = 24
export TRUNK_TREE_CELLS = $(CTS_BUF_LIST)
export TRUNK_TREE_SKEW = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IRC_ROOT)/flow/irc_top/clock_leaves.tcl
export FLOW_SDC = $(SDC_FILE)
# Hold margin
# Sign-off's extraction reads hold up to 2 ps below the router's own at the fast corner, and flat
# timing across the hierarchy about 1 ps below the tile alone, so every repair keeps 4 ps.
export HOLD_SLACK_MARGIN = 4

# Scan chains
# Chains 32 to 34 take the top's clk flops and chain 35 its reg_clk flops.
export SCAN_FIRST_CHAIN = 32
export SCAN_CLK_CHAINS = 3
export SCAN_AVOID_LAST = *first_stage*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# Global route
# flow/irc_top/clock_columns.tcl evens out the tile columns' clock on a first route, taking the taps
# down from the trunk's cell through these sizes.
export PRE_GLOBAL_ROUTE_TCL = $(IRC_ROOT)/flow/irc_top/clock_columns.tcl
export TRUNK_TAP_SIZES = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
# Detailed routing starts only from a route without overflow, so the stage reports it rather
# than stopping on it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(IRC_ROOT)/flow/irc_top/final_report.tcl

# GDS merge
# The kit ships no layout of the SRAMs, which stay black boxes in the merged GDS, and the tile's
# comes from its own flow.
export ADDITIONAL_GDS = $(if $(TOP_TILE_GDS),$(IRC_ROOT)/$(TOP_TILE_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(TOP_TILE_GDS),,|irc_tile)

# Reports
export SKIP_REPORT_METRICS = 1
