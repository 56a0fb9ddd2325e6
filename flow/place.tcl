# placement: timing-driven global placement, scan stitching, legalization and repair against the functional SDC
# The level's own script sets scan_chains, band_width, avoid_last, signal_layers and density_caps, and sources
# this file.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/stitch.tcl
read_db $::env(RESULTS)/2_2_scan.odb
read_sdc $::env(CONSTRAINTS)/func.sdc
set_thread_count 4
set_routing_layers -signal $signal_layers -clock M4-[lindex [split $signal_layers -] 1]

# density caps: {region percent ..}; global placement fills each region the floorplan drew to that share at
# most, and the caps are lifted again before legalization
set block [ord::get_db_block]
set caps {}
foreach {name percent} $density_caps {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "density cap $name: the floorplan has no such region"
  }
  foreach box [$region getBoundaries] {
    set cap [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $cap setMaxDensity $percent
    lappend caps $cap
  }
}

# global placement
global_placement -timing_driven -density 0.65
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# chains by location
stitch_chains $scan_chains $band_width $avoid_last $::env(RESULTS)/scan_chains.txt

# port buffers, then legal rows
buffer_ports
detailed_placement

# repair
# scan_en and the chains' first inputs reach thousands of pins, so a fan-out limit gives them trees.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
set reports $::env(REPORTS)
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place.slack.rpt
report_tns >> $reports/3_place.slack.rpt
report_wns >> $reports/3_place.slack.rpt
report_worst_slack -min >> $reports/3_place.slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place.paths.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/3_place.check_setup.rpt
report_design_area > $reports/3_place.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.electrical.rpt

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v

set stage 3_place
source $::env(FLOW_DIR)/check.tcl
