# partition routing settings that reach M8, for the floorplan check
set signal_layers M2-M6
set reports $::env(REPORTS)
detailed_route -output_drc $reports/5_2_route.drc.rpt -bottom_routing_layer M1 -top_routing_layer M8
