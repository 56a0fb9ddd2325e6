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

# Scan modes hold test_mode at 1, and the reset synchronizers' bypasses then take the reset pins straight to
# the registers behind them. The functional SDC cuts those paths, so a level with bypasses (its script sets
# test_mode_hold) also times hold with test_mode at 1 and that exception lifted, and mends its misses in the
# same round. Only hold is judged in that view: its clocks are the functional ones, ten times faster than
# scan's, so the reset pins' paths miss setup there and in no mode that sign-off times.
proc test_view {} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  unset_path_exceptions -from [get_ports {rst_n axi_rst_n}] -through $::bypass_outputs
}

proc functional_view {} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports {rst_n axi_rst_n}] -through $::bypass_outputs
}

proc worst_hold {} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  return $worst
}

# Delay for the misses from the reset pins goes in right behind the pins' input buffers, in front of the one
# pin of each path that the buffer drives: that branch carries the reset pin alone, so only paths from the pin
# get longer, and the stock hold repair would rather buffer the bypass's output, shared with functional
# paths. A hold buffer at a time on each such pin, until every path from the pins meets the margin in that
# view; a path of another form stops the round.
proc delay_test_bypass {margin} {
  test_view
  set index [llength [get_cells -quiet test_bypass_delay_*]]
  set count 0
  set ends [find_timing_paths -path_delay min -from [get_ports {rst_n axi_rst_n}] \
    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  unset_dont_use HB1xp67_ASAP7_75t_R
  while {[llength $ends] && $count < 64} {
    set load_pins {}
    foreach end $ends {
      set pins [lreverse [[$end path] pins]]
      lassign $pins port buffer_in buffer_out load
      if {[llength $pins] < 4 || [get_property $buffer_out direction] ne "output"
          || [get_full_name [get_cells -of_objects $buffer_in]] ne [get_full_name [get_cells -of_objects $buffer_out]]} {
        error "delay_test_bypass: the path to [get_full_name [lindex $pins end]] has no input buffer behind its port"
      }
      dict set load_pins [get_full_name $load] 1
    }
    foreach name [dict keys $load_pins] {
      insert_buffer -load_pins [get_pins $name] -buffer_cell HB1xp67_ASAP7_75t_R \
        -buffer_name test_bypass_delay_$index -net_name test_bypass_delay_$index
      incr index
      incr count
    }
    set ends [find_timing_paths -path_delay min -from [get_ports {rst_n axi_rst_n}] \
      -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  }
  set_dont_use HB1xp67_ASAP7_75t_R
  set worst [worst_hold]
  functional_view
  puts [format "test bypass: %d hold buffers behind the reset pins, worst hold with test_mode at 1 %.1f ps" $count $worst]
  if {[llength $ends]} {
    error "delay_test_bypass: [llength $ends] paths from the reset pins still miss after $count buffers"
  }
}

set test_mode_misses 0
if {[info exists test_mode_hold] && $test_mode_hold} {
  test_view
  set test_mode_worst [worst_hold]
  functional_view
  puts [format "eco: hold with test_mode at 1, worst %.1f ps" $test_mode_worst]
  set test_mode_misses [expr {$test_mode_worst < $hold_margin}]
}

# Repair sees the extracted wires of the routed design; new cells and the nets they cut are routed again.
if {$setup_misses || $hold_misses || $limit_misses || $scan_enable_misses || $test_mode_misses} {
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
  if {$test_mode_misses} {
    delay_test_bypass $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $before + $fillers_removed}]
  detailed_route -output_drc $reports/6_final.drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "eco: repaired $limit_misses slew and load misses, setup at $setup_misses and hold at $hold_misses corners, scan enable hold $scan_enable_misses, test-mode hold $test_mode_misses, $cells_added cells added"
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
if {[info exists test_mode_hold] && $test_mode_hold} {
  test_view
  puts [format "eco: hold with test_mode at 1, worst %.1f ps after the round" [worst_hold]]
  functional_view
}
report_timing_by_corner 6_final
report_clock_arrivals 6_final
report_macro_clocks 6_final
