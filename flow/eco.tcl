# ECO on the routed database: the last setup and hold misses on extracted wires, mended and routed again
# incrementally; a database that meets both corners passes through unchanged but for its reports.
# The level's own script sets signal_layers and the margins, and sources this file.
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_thread_count 4
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer
set reports $::env(REPORTS)
if {[info exists grade_eco_hold_margin]} {
  set hold_margin $grade_eco_hold_margin
}

read_extracted_parasitics 6_eco_before
report_timing_by_corner 6_eco_before

# misses beyond the margins, at either corner, and slew or load over the limits
lift_test_controls
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
hold_test_controls
set setup_misses 0
set hold_misses 0
foreach scene [sta::scenes] {
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_margin} {
    incr setup_misses
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
    incr hold_misses
  }
}

set scan_enable_misses [expr {[scan_enable_hold] < $hold_margin}]

# Repair sees the extracted wires of the routed design; new cells and the nets they cut are routed again.
if {$setup_misses || $hold_misses || $limit_misses || $scan_enable_misses} {
  set before [llength [[ord::get_db_block] getInsts]]
  remove_fillers
  set fillers_removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  global_route -start_incremental
  if {$limit_misses} {
    repair_limits
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_misses} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
  if {$scan_enable_misses} {
    delay_scan_enable $hold_margin 0
  }
  detailed_placement
  global_route -end_incremental
  set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $before + $fillers_removed}]
  detailed_route -output_drc $reports/6_final.drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "eco: repaired $limit_misses slew and load misses, setup at $setup_misses and hold at $hold_misses corners, scan enable hold $scan_enable_misses, $cells_added cells added"
} else {
  puts "eco: both corners meet their margins, nothing to mend"
}
set antenna_violations [check_antennas -report_file $reports/6_final.antenna.rpt]
puts "eco: $antenna_violations antenna violations"

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

read_extracted_parasitics 6_final
puts [format "eco: scan enable worst hold %.1f ps" [scan_enable_hold]]
report_timing_by_corner 6_final
report_clock_arrivals 6_final
report_macro_clocks 6_final
