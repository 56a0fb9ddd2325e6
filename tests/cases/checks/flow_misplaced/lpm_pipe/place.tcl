# partition placement settings with M7 routing and two chains, for the floorplan check
set scan_chains {clk {0 1}}
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7
