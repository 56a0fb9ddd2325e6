# lpm_top_2x2 placement: as in the row, but with the bus channel filled to 60%
set scan_chains {clk {24 25 26 27 28 29 30} axi_clk {31}}
set band_width 7.5
# No chain may end on a reset synchronizer's first stage, whose output can be metastable.
set avoid_last {*first_stage*}
set signal_layers M2-M7
# The channel holds the bus stages and merges. At the row's 30% they went to the column and crowded the
# channel's mouth.
set density_caps {bus_strip 60}
source $::env(FLOW_DIR)/place.tcl
