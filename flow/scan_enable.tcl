# scan-enable tree of a routed level in shift mode at one corner: worst setup, hold and slew at its loads
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/shift.sdc
set_propagated_clock [all_clocks]

# SE pins of the scan flip-flops and clock gates, but the spares' tied ones, and at the top each partition's
# scan_en pin
set loads {}
foreach pin [get_pins -hierarchical */SE] {
  if {![string match *spare_* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
foreach partition [get_cells -quiet -filter "ref_name == lpm_pipe" *] {
  lappend loads [get_pins [get_name $partition]/scan_en]
}

set timed 0
set worst [dict create setup {1e30 none} hold {1e30 none} slew {-1 none}]
foreach pin $loads {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20} {
    continue
  }
  incr timed
  set name [get_full_name $pin]
  foreach {check value better} [list setup $setup < hold $hold < slew $slew >] {
    if "$value $better [lindex [dict get $worst $check] 0]" {
      dict set worst $check [list $value $name]
    }
  }
}
if {!$timed} {
  error "scan_enable: none of the [llength $loads] loads of scan_en is timed in shift mode"
}

lassign [dict get $worst setup] setup setup_pin
lassign [dict get $worst hold] hold hold_pin
lassign [dict get $worst slew] slew slew_pin
set out [open $::env(SCAN_ENABLE_REPORT) w]
puts $out [format "%s shift %s: %d of %d loads of scan_en timed" [[ord::get_db_block] getName] $corner $timed [llength $loads]]
puts $out [format "setup %.1f ps at %s" $setup $setup_pin]
puts $out [format "hold %.1f ps at %s" $hold $hold_pin]
puts $out [format "slew %.1f ps at %s\n" $slew $slew_pin]
close $out
report_checks -path_delay min -to [get_pins $hold_pin] -fields {slew cap fanout} -digits 1 >> $::env(SCAN_ENABLE_REPORT)
report_checks -path_delay max -to [get_pins $setup_pin] -fields {slew cap fanout} -digits 1 >> $::env(SCAN_ENABLE_REPORT)
