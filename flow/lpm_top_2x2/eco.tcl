# lpm_top_2x2 ECO: as in the row
source $::env(FLOW_DIR)/lpm_top/eco.tcl
