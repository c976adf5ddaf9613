# Tile global route hook

# Repair hold at missed endpoints alone
source $::env(IRC_ROOT)/tools/layout_hold.tcl
