# lpm_pipe global route: M1 to M6
set signal_layers M2-M6
set layer_adjustment 0.25
set top_layer_adjustment 0.10
set setup_margin 10
set hold_margin -0.5
source $::env(FLOW_DIR)/global_route.tcl
