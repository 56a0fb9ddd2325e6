# lpm_top global route: M1 to M7, a third of M7 held by the floorplan's blockages for the packet fabric
set signal_layers M2-M7
set layer_adjustment 0.20
set top_layer_adjustment 0.10
set setup_margin 10
set hold_margin -0.5
source $::env(FLOW_DIR)/global_route.tcl
