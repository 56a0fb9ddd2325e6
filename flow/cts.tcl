# clock tree, then setup and hold repair at the slow and fast corners
# The level's own script sets signal_layers, tree_buffers, root_buffer, leaf_size, leaf_diameter, max_skew
# and the margins, and sources this file.
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/3_spares.odb
read_sdc $::env(CONSTRAINTS)/func.sdc
set_thread_count 4
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock M4-$top_layer
set block [ord::get_db_block]

# A speed grade may take the clock gates in another threshold voltage, ahead of the tree that balances them.
if {[info exists grade_clock_gate_vt]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICG\w+_ASAP7_75t_)R$} $name -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster $stem$grade_clock_gate_vt]
      incr swapped
    }
  }
  puts "cts: $swapped clock gates in $grade_clock_gate_vt"
}

# The tree is routed on M5 and M6, whose resistance is well under the platform's mean clock wire.
set_wire_rc -clock -layer M5

# tree
# The SRAMs stay on their clock nets, so that the builder hangs them on the register tree with the
# registers that feed and read them; 4_cts.sram_clocks.rpt shows where they landed.
# The trunk gets no non-default rule: the extraction leaves such nets without wires, so their delay would go
# unseen in every routed report.
set tree_options [list -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter -apply_ndr none]
hook clock_tree
clock_tree_synthesis {*}$tree_options

# Port budgets now count from the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clocks that the chip aligns at the pins are balanced by a chain of buffers at the root of the earlier
# one, until its registers' mean arrival is within half a buffer of the other's at the slow corner.
foreach {early late} $balanced_clocks {
  set port [[$block findBTerm $early] getNet]
  lassign [[$block findBTerm $early] getFirstPinLocation] found x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  set count 0
  set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
  set step 0.0
  while {$gap > $step / 2 && $count < 40} {
    insert_buffer -net $port -buffer_cell $delay_buffer -location $location \
      -buffer_name ${early}_delay_$count -net_name ${early}_delay_$count
    incr count
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
    set step [expr {$before - $gap}]
  }
  puts [format "cts: %d %s at the root of %s, which now arrives %.1f ps before %s" $count $delay_buffer $early $gap $late]
}
# A partition's registers lie behind its clock pin by the insertion delay that its slow view gives. The
# builder balances the partition pins only within its skew target, which left one partition's registers 18 ps
# and two others 10 ps ahead of the top's at the slow corner, so each pin gets delay buffers until its
# registers' middle arrival is within half a buffer of the top's mean. The first buffer's step is the
# level's partition_step, since it can only be measured once inserted.
proc partition_gap {pin view} {
  set arrival [clock_arrival $pin clk slow]
  lassign [view_insertion $view [get_property [get_pins $pin] slew_max_rise]] early late
  return [expr {[mean_clock_arrival clk slow] - $arrival - ($early + $late) / 2}]
}

if {[info exists ::env(PARTITION_VIEWS)]} {
  set view $::env(PARTITION_VIEWS)/lpm_pipe_slow.lib
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_pipe"} {
      continue
    }
    set name [$inst getName]
    set count 0
    set gap [partition_gap $name/clk $view]
    set step $partition_step
    while {$gap > $step / 2 && $count < 4} {
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $delay_buffer \
        -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_$count
      incr count
      estimate_parasitics -placement
      set before $gap
      set gap [partition_gap $name/clk $view]
      set step [expr {$before - $gap}]
    }
    puts [format "cts: %d %s at the clock pin of %s, whose registers now arrive %.1f ps before the top's" \
      $count $delay_buffer $name $gap]
  }
}
report_clock_latency -digits 1 > $::env(REPORTS)/4_cts.latency_before_repair.rpt

# scan-enable tree
# The margin covers the routed wires and the sign-off extraction, which the ECO round checks again.
delay_scan_enable 15 1

# repair at both corners
repair_limits
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_timing_by_corner 4_cts
report_clock_latency -digits 1 > $::env(REPORTS)/4_cts.latency.rpt
report_clock_skew -digits 1 >> $::env(REPORTS)/4_cts.latency.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/4_cts.latency.rpt
report_clock_arrivals 4_cts
report_macro_clocks 4_cts

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
