# lpm_pipe ECO: M1 to M6; hold keeps 5 ps for flat timing across the top
set signal_layers M2-M6
set setup_margin 0
set hold_margin 5
source $::env(FLOW_DIR)/eco.tcl
