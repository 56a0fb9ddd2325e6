# flat_top scan modes at 10 ns; shift.sdc and capture.sdc set scan_shift and read this file
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 3000 [get_ports in_data]
set_input_delay -clock clk -min 100 [get_ports in_data]
set_output_delay -clock clk -max 3000 [get_ports out_data]
set_output_delay -clock clk -min 0 [get_ports out_data]
set_case_analysis 1 [get_ports test_mode]
if {!$scan_shift} {
  set_case_analysis 0 [get_ports scan_en]
}
