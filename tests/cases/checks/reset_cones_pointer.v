// small top for the reset-cone check: the write valids reach a slave register and, through logic alone, a
// command-buffer pointer bit
module lpm_top (axi_clk, s_axi_awvalid, s_axi_wvalid, s_axi_bready, taken, pointer);
  input axi_clk;
  input s_axi_awvalid;
  input s_axi_wvalid;
  input s_axi_bready;
  output taken;
  output pointer;

  wire both;
  wire both_buffered;
  wire taken_qn;
  wire pointer_qn;
  wire bvalid_qn;

  AND2x2_ASAP7_75t_R and_valids (.A(s_axi_awvalid), .B(s_axi_wvalid), .Y(both));
  BUFx2_ASAP7_75t_SL buffer (.A(both), .Y(both_buffered));
  DFFHQNx1_ASAP7_75t_R \u_axi.write_taken_q$_DFF_P_  (.CLK(axi_clk), .D(both), .QN(taken_qn));
  DFFHQNx1_ASAP7_75t_L \u_axi.bvalid_q$_DFF_P_  (.CLK(axi_clk), .D(s_axi_bready), .QN(bvalid_qn));
  DFFHQNx1_ASAP7_75t_R \u_cmd_buffer.write_pointer[0]$_DFFE_PP_  (.CLK(axi_clk), .D(both_buffered), .QN(pointer_qn));
  INVx1_ASAP7_75t_R out_taken (.A(taken_qn), .Y(taken));
  INVx1_ASAP7_75t_R out_pointer (.A(pointer_qn), .Y(pointer));
endmodule
