# lpm_pipe functional ECO: M1 to M6, as routed
set signal_layers M2-M6
source $::env(FLOW_DIR)/eco_change.tcl
