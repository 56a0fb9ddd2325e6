// netlist with a broken scan chain, for the scan shift check
module scan_broken (clk,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire gated_clk;
 wire q00;
 wire q01;
 wire q01_inverted;
 wire q02;
 wire q10;
 wire q11;
 wire q12;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R flop00 (.CLK(clk),
    .D(low),
    .QN(q00),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop01 (.CLK(clk),
    .D(q00),
    .QN(q01),
    .SE(scan_en),
    .SI(q00));
 INVx1_ASAP7_75t_R inverter (.A(q01),
    .Y(q01_inverted));
 SDFHx2_ASAP7_75t_SL flop02 (.CLK(clk),
    .D(q01_inverted),
    .QN(q02),
    .SE(scan_en),
    .SI(q01_inverted));
 BUFx2_ASAP7_75t_R out0 (.A(q02),
    .Y(scan_out[0]));
 // The gate's test enable is tied low, so flop11 never shifts.
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R flop10 (.CLK(clk),
    .D(low),
    .QN(q10),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop11 (.CLK(gated_clk),
    .D(q10),
    .QN(q11),
    .SE(scan_en),
    .SI(q10));
 SDFHx1_ASAP7_75t_R flop12 (.CLK(clk),
    .D(q11),
    .QN(q12),
    .SE(scan_en),
    .SI(q11));
 BUFx2_ASAP7_75t_R out1 (.A(q12),
    .Y(scan_out[1]));
 // a spare, which stays off the chains, and a scan flip-flop that no chain reaches
 SDFHx1_ASAP7_75t_R spare_c00_sdfhx1_0 (.CLK(clk),
    .D(low),
    .QN(),
    .SE(low),
    .SI(low));
 SDFHx1_ASAP7_75t_R stray (.CLK(clk),
    .D(q12),
    .QN(),
    .SE(scan_en),
    .SI(low));
 // a flip-flop without scan
 DFFHQNx1_ASAP7_75t_R plain (.CLK(clk),
    .D(q12),
    .QN(data_out));
endmodule
