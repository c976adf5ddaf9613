# Top layout settings

export DESIGN_NAME = irc_top
export DESIGN_NICKNAME = irc_top
export PLATFORM = asap7
export SDC_FILE = $(IRC_ROOT)/constraints/irc_top.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Tile and SRAM views
# The tile's views come from its abstract, the SRAMs' from the kit, which has a typical view only.
TOP_TILE_VIEWS = $(IRC_ROOT)/build/irc_tile/views
TOP_SRAM_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/irc_tile.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBERTY) $(TOP_TILE_VIEWS)/irc_tile_slow.lib

# Cells and corners
# RVT comes first, so that flops, ties and repair buffers start in RVT; LVT and SLVT serve late paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBERTY) $(TOP_TILE_VIEWS)/irc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBERTY) $(TOP_TILE_VIEWS)/irc_tile_fast.lib

# Outline
# flow/irc_top/outline.tcl derives the die from the tile's size, and the macro placement from both.
TOP_OUTLINE = tclsh $(IRC_ROOT)/flow/irc_top/outline.tcl
export DIE_AREA := $(shell $(TOP_OUTLINE) die $(TOP_TILE_VIEWS)/irc_tile.lef)
export CORE_AREA := $(shell $(TOP_OUTLINE) core $(TOP_TILE_VIEWS)/irc_tile.lef)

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
export POST_PDN_TCL = $(IRC_ROOT)/flow/irc_top/power_sources.tcl
export POWER_SOURCES_FILE = $(IRC_ROOT)/build/irc_top/power_sources.toml

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(IRC_ROOT)/flow/irc_top/place.tcl
export PRE_DETAIL_PLACE_TCL = $(IRC_ROOT)/flow/irc_top/repair.tcl

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IRC_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6

# Scan chains
# Chains 32 to 34 take the top's clk flops and chain 35 its reg_clk flops.
export SCAN_FIRST_CHAIN = 32
export SCAN_CLK_CHAINS = 3
export SCAN_AVOID_LAST = *first_stage*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# Reports
export SKIP_REPORT_METRICS = 1
