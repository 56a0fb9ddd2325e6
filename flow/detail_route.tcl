# detailed route, antennas and fill; the routed DEF and netlist
# The level's own script sets signal_layers and sources this file.
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_thread_count 4
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer
set reports $::env(REPORTS)

# detailed route
# Vias onto cell pins stay inside the M1 pin: a via pad that widens M1 beside one of the cell's own V0
# cuts breaks the rule that a V0 has exactly the width of its M1 (seen on XNOR2x2 and OR2x2).
detailed_route -output_drc $reports/5_2_route.drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1

# antennas; ASAP7's technology LEF has no antenna rules, so this must find nothing
set antenna_violations [check_antennas -report_file $reports/5_2_route.antenna.rpt]
puts "route: $antenna_violations antenna violations"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def
write_verilog $::env(RESULTS)/5_2_route.v

# timing on extracted wires
read_extracted_parasitics 5_2_route
report_timing_by_corner 5_2_route
report_clock_arrivals 5_2_route
