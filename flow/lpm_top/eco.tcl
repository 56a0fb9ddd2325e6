# lpm_top ECO: M1 to M7
set signal_layers M2-M7
set setup_margin 0
set hold_margin 2
source $::env(FLOW_DIR)/eco.tcl
