# gatesyn script: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC SOURCES...
lassign $argv level out_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, three Vt; the first file sets ps and fF, the macros' views (ns, pF) come last
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and a via on XNOR2x2's output pin breaks the V0 width rule inside the cell; the
# rest are the platform's bars (small drives, scan flops, clock gates)
set_dont_use {DFFHQx4_ASAP7_75t_* XNOR2x2_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# registers stay as written, with their true polarity, so that scan and the checks find them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# the top takes the partitions as black boxes
if {$level eq "lpm_top"} {
  read_rtl -top lpm_top -blackbox lpm_pipe $sources
} else {
  read_rtl -top $level $sources
}
# A speed grade's constraints read the level's own and the grade table, one and two folders up.
set level_dir [file dirname [file dirname [file normalize $sdc]]]
read_sdc -read_dir /opt/signoff -read_dir $level_dir -read_dir [file dirname $level_dir] $sdc

# clock gates are instantiated in their wrapper, and an always-open one would go without this
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The constraints name the reset synchronizers' outputs, which keep their names only under dont_touch.
set synchronized_resets [get_nets -hierarchical -quiet *reset_sync.rst_out_n]
if {[llength $synchronized_resets]} {
  set_dont_touch $synchronized_resets
}

synthesize -stages $out_dir/1_synth.stages
write_netlist $out_dir/1_synth.v
report_results > $out_dir/reports/1_synth.results.rpt
report_cell_usage > $out_dir/reports/1_synth.cells.rpt
report_checks -path_count 20 -fields {fanout cap slew} > $out_dir/reports/1_synth.paths.rpt
report_wns > $out_dir/reports/1_synth.wns.rpt
report_tns >> $out_dir/reports/1_synth.wns.rpt

# cell counts by threshold voltage; the SLVT share is held to 32% by the make rule
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flops 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match fake* $ref] || $ref eq "lpm_pipe"} {
    incr macros
    continue
  }
  switch -glob -- $ref {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
  if {[string match DFF* $ref]} {
    incr flops
  }
  set area [expr {$area + [get_property $cell area]}]
}
set cells 0
dict for {vt count} $counts {
  incr cells $count
}
set report [open $out_dir/reports/1_synth.counts.rpt w]
puts $report "cells $cells"
dict for {vt count} $counts {
  puts $report [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report "flops $flops"
puts $report "clock_gates [llength [get_cells * -filter {ref_name =~ ICG*}]]"
puts $report "macros $macros"
puts $report [format "cell_area_um2 %.1f" $area]
close $report
