# lpm_top placement: seven chains on clk and one on axi_clk, routing up to M7
set scan_chains {clk {24 25 26 27 28 29 30} axi_clk {31}}
set band_width 7.5
# No chain may end on a reset synchronizer's first stage, whose output can be metastable.
set avoid_last {*first_stage*}
set signal_layers M2-M7
set density_caps {bus_strip 30}
source $::env(FLOW_DIR)/place.tcl
