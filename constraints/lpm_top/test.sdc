# lpm_top scan modes (ps, fF); shift.sdc and capture.sdc set scan_shift and read this file
source /opt/signoff/sdc.tcl

# clk and axi_clk
# Both clocks run at 10 ns from their own pins, with their edges aligned as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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
# Scan modes: test_mode is 1 throughout and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan_en at 0. Shift leaves it free, so that its tree is timed into every SE pin at the
# scan clock against the port's budget below.
if {!$scan_shift} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports s_axi_* -filter "direction == output"]

set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# every port, 3.0 ns outside
# The AXI4-Lite ports, axi_rst_n and chain 31 count against axi_clk, the rest against clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {c*_req_* rst_n test_mode scan_en} $core_scan_in] -filter "direction == input"]
set core_out [get_ports [concat {c*_req_ready c*_rsp_*} $core_scan_out]]
set axi_in [get_ports {s_axi_* axi_rst_n scan_in[31]} -filter "direction == input"]
set axi_out [get_ports {s_axi_* scan_out[31]} -filter "direction == output"]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$axi_outside -max 3000 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 3000 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out
