// small top for the flat timing check: a register feeding two partitions in a row
module flat_top (clk, test_mode, scan_en, in_data, out_data);
  input clk;
  input test_mode;
  input scan_en;
  input in_data;
  output out_data;

  wire launch_qn;
  wire middle;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in_data), .QN(launch_qn));
  flat_pipe u_pipe0 (.clk(clk), .scan_en(scan_en), .in_data(launch_qn), .out_data(middle));
  flat_pipe u_pipe1 (.clk(clk), .scan_en(scan_en), .in_data(middle), .out_data(out_data));
endmodule
