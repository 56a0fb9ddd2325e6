# lpm_pipe functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# speed grade
# A grade's own constraints set speed_grade and read this file; without it the grade is the 1.0 GHz one.
if {![info exists speed_grade]} {
  set speed_grade nominal
}
source [file join [file dirname [info script]] .. grades.tcl]
set grade_budgets [dict get $speed_grades $speed_grade]
unset speed_grade

# clk
create_clock -name clk -period [dict get $grade_budgets clk_period] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
# Functional mode: test_mode is low (the partition keeps the pin for its scan but reads it nowhere yet).
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan multiplexers and the clock gates' test enable are off.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# cluster request and response
# The top gives the cluster 450 ps each way and keeps 100 ps for its port buffers and the wire down to
# the partition, so the partition sees 550 ps outside.
set request_in [get_ports req_* -filter "direction == input"]
set cluster_out [get_ports {req_ready rsp_*}]
set_input_delay {*}$outside -max [dict get $grade_budgets partition_cluster] $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max [dict get $grade_budgets partition_cluster] $cluster_out
set_output_delay {*}$outside -min 0 $cluster_out

# update bus and read-back
# Both ends sit in the top's stage register under the partition's south edge, at most 20 um from the pins.
# In: its clock to output (75 ps, RVT at SS, derated), one BUFx4 on the strip (45 ps), the wire (10 ps)
# and 30 ps between its clock and the partition's mean make 160 ps, so 200 ps outside.
# Out: the wire and a buffer (55 ps), the merge with the bus from the east (two gates, 60 ps), setup (20 ps)
# and the same 30 ps of clock make 165 ps, so 250 ps outside. The low-power revision's row of the grade table
# takes the routed top's measured share of both instead, with margin.
set update_in [get_ports upd_*]
set readback_out [get_ports rbk_*]
set_input_delay {*}$outside -max [dict get $grade_budgets partition_update_in] $update_in
set_input_delay {*}$outside -min 0 $update_in
set_output_delay {*}$outside -max [dict get $grade_budgets partition_readback_out] $readback_out
set_output_delay {*}$outside -min 0 $readback_out

# reset and test controls
# The synchronized reset comes from the top's west column and takes the cluster's 550 ps, as do the test
# controls, which the case analysis holds anyway.
set control_in [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max [dict get $grade_budgets partition_cluster] $control_in
set_input_delay {*}$outside -min 0 $control_in

# scan
# Scan carries no data in this mode, but its ports keep a budget. The top's scan pins are on its west edge,
# up to 300 um of buffered wire (about 250 ps) from the farthest partition's south edge, and the top gives
# them 450 ps outside, so the partition sees 700 ps.
set_input_delay {*}$outside -max [dict get $grade_budgets partition_scan] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [dict get $grade_budgets partition_scan] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
