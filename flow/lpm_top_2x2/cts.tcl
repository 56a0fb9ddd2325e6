# lpm_top_2x2 clock trees: as in the row, with clk entering at the west edge beside the channel
source $::env(FLOW_DIR)/lpm_top/cts.tcl
