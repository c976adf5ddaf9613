# Tile layout settings

export DESIGN_NAME = irc_tile
export DESIGN_NICKNAME = irc_tile
export PLATFORM = asap7
export SDC_FILE = $(IRC_ROOT)/constraints/irc_tile.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Cells and corners
# RVT comes first, so that flops, ties and repair buffers start in RVT; LVT and SLVT serve late paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Outline
# make tile-outline sizes the core from a trial at 50% through the clock tree and its repair, and
# writes the two lines below. The trial of the gated engine without hold padding reached 11,364 um2
# of cells; with 1% more for routing repair and the taps' share, the routed tile holds 11,478 um2 of
# cells, which is 58% of a 19,902 um2 core: 498 rows (134.46 um) by 2,741 sites (148.014 um), 1.10
# to 1. The die adds 1.08 um on each side, which keeps the M5 straps clear of the pins on the edges.
# TILE_TRIAL=1 places the tile at 50% for that trial.
ifeq ($(TILE_TRIAL),1)
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.9
export CORE_MARGIN = 1.08
else
export DIE_AREA = 0 0 150.174 136.620
export CORE_AREA = 1.080 1.080 149.094 135.540
endif

# Layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Floorplan, pins and scan flops
export POST_FLOORPLAN_TCL = $(IRC_ROOT)/flow/irc_tile/floorplan.tcl
export PDN_TCL = $(IRC_ROOT)/flow/irc_tile/power_grid.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(IRC_ROOT)/flow/irc_tile/place.tcl
export POST_DETAIL_PLACE_TCL = $(IRC_ROOT)/flow/common/repair_placed.tcl

# Clock tree
# LVT buffers keep the tile's share of the insertion near 220 ps at the slow corner.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(IRC_ROOT)/flow/irc_tile/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IRC_ROOT)/flow/common/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(IRC_ROOT)/flow/irc_tile/global_route.tcl
export FLOW_SDC = $(SDC_FILE)
# Hold margin
# Sign-off's extraction reads hold up to 2 ps below the router's own at the fast corner, and flat
# timing across the hierarchy about 1 ps below the tile alone, so every repair keeps 4 ps.
export HOLD_SLACK_MARGIN = 4

# Scan chains
export SCAN_CHAIN_COUNT = 4
export SCAN_AVOID_LAST = *first_stage*
export SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# Reports
export SKIP_REPORT_METRICS = 1
