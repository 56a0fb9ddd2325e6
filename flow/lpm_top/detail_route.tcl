# lpm_top detailed route: M1 to M7
set signal_layers M2-M7
source $::env(FLOW_DIR)/detail_route.tcl
