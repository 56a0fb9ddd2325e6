# lpm_top_2x2 global route: as in the row
source $::env(FLOW_DIR)/lpm_top/global_route.tcl
