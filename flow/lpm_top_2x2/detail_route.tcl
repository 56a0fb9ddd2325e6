# lpm_top_2x2 detailed route: as in the row
source $::env(FLOW_DIR)/lpm_top/detail_route.tcl
