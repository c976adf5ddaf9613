# Tile placement hook

source $::env(IRC_ROOT)/flow/common/scan.tcl

# Stitch the chains by location
scan_stitch $::env(SCAN_CHAIN_COUNT) scan_in scan_out $::env(SCAN_AVOID_LAST) $::env(REPORTS_DIR)/scan_chains.txt
global_connect
estimate_parasitics -placement
