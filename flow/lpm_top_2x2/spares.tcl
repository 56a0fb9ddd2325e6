# lpm_top_2x2 spares: as in the row
source $::env(FLOW_DIR)/lpm_top/spares.tcl
