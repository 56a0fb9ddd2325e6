# lpm_pipe detailed route: M1 to M6
set signal_layers M2-M6
source $::env(FLOW_DIR)/detail_route.tcl
