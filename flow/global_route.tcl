# global route, then setup and hold repair on its wires
# The level's own script sets signal_layers, layer_adjustment and the margins, and sources this file.
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_thread_count 4
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer
set_wire_rc -clock -layer M5
set reports $::env(REPORTS)
if {[info exists grade_route_setup_margin]} {
  set setup_margin $grade_route_setup_margin
}

# global route
# A share of every layer is held back for the detailed router's vias and pin access. The top layer has no
# pins to reach and carries the wires that cross the macro columns, so it keeps less.
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set_global_routing_layer_adjustment $top_layer $top_layer_adjustment
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_by_corner 5_1_grt_before_repair

# repair on global routes, at both corners
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental routes move only the nets that repair touched, so the guides for the detailed router
# come from a full route of the repaired design.
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

# reports
estimate_parasitics -global_routing
report_timing_by_corner 5_1_grt
report_clock_arrivals 5_1_grt

write_db $::env(RESULTS)/5_1_grt.odb
write_def $::env(RESULTS)/5_1_grt.def
