# flat_top at 80 ps: the partition's path through four inverters misses setup, and the input port,
# with no delay outside, misses hold
create_clock -name clk -period 80 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports in_data]
set_output_delay -clock clk 0 [get_ports out_data]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
