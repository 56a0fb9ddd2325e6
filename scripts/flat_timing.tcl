# flat timing of the top with every partition instance, one mode at one corner (CORNER)
source $::env(FLOW_DIR)/lib.tcl
set_thread_count 4
set report [open $::env(FLAT_REPORT) w]
puts $report "design $::env(FLAT_TOP) mode $::env(FLAT_MODE) corner $corner"

# both netlists, keeping the hierarchy
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# parasitics of the top, then of each partition instance under its path
# Linking the hierarchy gives every instance after the first a module of its own, named after the
# instance (lpm_pipe_u_pipe1), so both forms are taken as the partition.
read_spef $::env(FLAT_TOP_SPEF)
set partition $::env(FLAT_PARTITION)
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_name $cell]
  set module [get_property $cell ref_name]
  if {$module ne $partition && $module ne "${partition}_$name"} {
    continue
  }
  read_spef -path $name $::env(FLAT_PARTITION_SPEF)
  lappend partitions $name
  puts $report "partition $name $module"
}

# Drivers without parasitics are counted, and apart those that drive nothing (unused outputs of
# half adders and SRAMs), which the files leave out and which time no path. The database's nets are
# flat, so a net that leaves its partition still shows its loads.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set unannotated 0
set floating 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  set terminal [$block findITerm $name]
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $name]
  }
  set net [$terminal getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr floating
  }
}
puts $report "unannotated drivers $unannotated floating $floating"

# constraints of the mode, with the clocks through both trees
# The port budgets count from the mean clock arrival of the registers in view. Flat, that mean takes
# in the partitions' registers as well, so it lies within the clock offset reported below of the top's own.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# test controls as the timer holds them, at the top's port and at the loads inside each partition
foreach port $::env(FLAT_CONTROLS) {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  puts $report "control $port top [sta::pin_sim_logic_value $pin]"
  foreach name $partitions {
    set net [get_nets -quiet $name/$port]
    if {![llength $net]} {
      continue
    }
    set values {}
    foreach load [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
      lappend values [sta::pin_sim_logic_value $load]
    }
    if {[llength $values]} {
      puts $report "control $port $name [join [lsort -unique $values] /]"
    }
  }
}

# on-chip variation
# The top's constraints derate only the SRAM types that the top places itself, so every SRAM gets its
# 10% here, as the partition's constraints give it. The 5% on cells and wires is set again, so that it
# holds whatever the mode's file does.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan-enable tree, where the mode leaves scan_en free: setup, hold and slew at every SE pin of the scan
# flip-flops and clock gates, in ps, each with its worst pin
if {[sta::pin_sim_logic_value [sta::find_pin scan_en]] eq "X"} {
  # spare flip-flops have SE tied low
  set loads {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match *spare_* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  set timed 0
  set worst [dict create setup {1e30 none} hold {1e30 none} slew {-1 none}]
  foreach pin $loads {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20} {
      continue
    }
    incr timed
    if {$setup < [lindex [dict get $worst setup] 0]} {
      dict set worst setup [list $setup $name]
    }
    if {$hold < [lindex [dict get $worst hold] 0]} {
      dict set worst hold [list $hold $name]
    }
    if {$slew > [lindex [dict get $worst slew] 0]} {
      dict set worst slew [list $slew $name]
    }
  }
  lassign [dict get $worst setup] setup setup_pin
  lassign [dict get $worst hold] hold hold_pin
  lassign [dict get $worst slew] slew slew_pin
  puts $report [format "scan_enable loads %d timed %d setup %.1f hold %.1f slew %.1f at %s %s %s" [llength $loads] \
    $timed $setup $hold $slew $setup_pin $hold_pin $slew_pin]
  if {$timed} {
    report_checks -path_delay min -to [get_pins $hold_pin] -fields {slew cap fanout} -digits 1 > $::env(FLAT_PATHS).scan_enable.rpt
  }
}

# setup and hold, in ps, with the worst path of each
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $report "$check no paths"
    continue
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%s wns %.1f tns %.1f" $check $worst $total]
  set end [lindex $ends 0]
  puts $report [format "%s path %s to %s slack %.1f" $check [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(FLAT_PATHS).$check.rpt
}

# register clock arrivals by clock, for the top's own registers and for each partition's, in ps
set scene [lindex [sta::scenes] 0]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set time [clock_arrival [get_full_name $pin] $clock_name [$scene name]]
    if {$time eq ""} {
      continue
    }
    set group top
    regexp {^([^/]+)/} [get_full_name $pin] -> group
    if {$group ni $partitions} {
      set group top
    }
    dict lappend arrivals $group $time
  }
  dict for {group times} $arrivals {
    set count [llength $times]
    puts $report [format "arrival %s %s registers %d mean %.1f min %.1f max %.1f" $clock_name $group $count \
      [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts $report "end"
close $report
