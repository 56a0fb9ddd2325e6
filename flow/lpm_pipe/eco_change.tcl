# lpm_pipe functional ECO: the changed nets on M1 to M4 alone, every other net as routed
set signal_layers M2-M4
source $::env(FLOW_DIR)/eco_change.tcl
