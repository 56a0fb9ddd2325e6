# top placement settings without M7 and with every chain on clk, for the floorplan check
set scan_chains {clk {24 25 26 27}}
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6
