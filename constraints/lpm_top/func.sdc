# lpm_top functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# speed grade
# A grade's own constraints set speed_grade and read this file; without it the grade is the 1.0 GHz one.
if {![info exists speed_grade]} {
  set speed_grade nominal
}
source [file join [file dirname [info script]] .. grades.tcl]
set grade_budgets [dict get $speed_grades $speed_grade]
unset speed_grade

# clk and axi_clk
create_clock -name clk -period [dict get $grade_budgets clk_period] [get_ports clk]
# axi_clk is clk divided by 2 outside the block and arrives on its own pin, rising with every second edge of clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The chip delivers the two clocks on separate pins and holds their common edges within 20 ps of each other,
# so paths between them carry that skew on top of the usual margins.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan multiplexers and the clock gates' test enable are off.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports s_axi_* -filter "direction == output"]

set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# clusters, 450 ps each way
set request_in [get_ports c*_req_* -filter "direction == input"]
set cluster_out [get_ports {c*_req_ready c*_rsp_*}]
set_input_delay {*}$core_outside -max [dict get $grade_budgets cluster] $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max [dict get $grade_budgets cluster] $cluster_out
set_output_delay {*}$core_outside -min 0 $cluster_out

# AXI4-Lite, 1.0 ns each way
set axi_in [get_ports s_axi_* -filter "direction == input"]
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max [dict get $grade_budgets axi] $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max [dict get $grade_budgets axi] $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# resets
# With test_mode at 0 a synchronizer's output is its second stage whatever its reset pin does, so no path
# runs from the pin through the test bypass. Synthesis may build the bypass with a redundant term in the
# pin (the core one is an AO222 now), which the case analysis does not shut for the timer. One exception
# covers both bypasses, so that it still matches paths if only one of them has that form.
set bypass_outputs [get_pins -of_objects [get_nets {u_core_reset_sync.rst_out_n u_axi_reset_sync.rst_out_n}] \
  -filter "direction == output"]
set_false_path -from [get_ports {rst_n axi_rst_n}] -through $bypass_outputs

# The reset pins are asynchronous, and are timed into their synchronizers' first stages on each one's clock.
set_input_delay {*}$core_outside -max [dict get $grade_budgets cluster] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max [dict get $grade_budgets axi] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# The response valids are masked by the AXI reset pin itself, so that they fall with it at any time, as an
# asynchronous reset asks; the fall has no edge to be timed against. The pin's rise changes neither output:
# the same AND takes the synchronized reset, which with test_mode at 0 is the second stage of the
# synchronizer, the pin as it was two axi_clk edges before. The interface asks for the pin to stay low for at
# least four axi_clk cycles, so the synchronized reset is low when the pin rises and for two edges after.
set_false_path -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# test
# Scan carries no data in this mode. Chain 31 runs on axi_clk, so its ports count against that clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_control_in [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core_outside -max [dict get $grade_budgets cluster] $core_control_in
set_input_delay {*}$core_outside -min 0 $core_control_in
set_output_delay {*}$core_outside -max [dict get $grade_budgets cluster] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max [dict get $grade_budgets axi] [get_ports {scan_in[31]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$axi_outside -max [dict get $grade_budgets axi] [get_ports {scan_out[31]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[31]}]
