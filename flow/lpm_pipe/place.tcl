# lpm_pipe placement: six chains on clk, routing up to M6
set scan_chains {clk {0 1 2 3 4 5}}
set band_width 7.5
set avoid_last {}
set signal_layers M2-M6
set density_caps {}
source $::env(FLOW_DIR)/place.tcl
