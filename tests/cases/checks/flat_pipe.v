// small partition for the flat timing check: a register, four inverters and a register
module flat_pipe (clk, scan_en, in_data, out_data);
  input clk;
  input scan_en;
  input in_data;
  output out_data;

  wire stage_qn;
  wire chain_1;
  wire chain_2;
  wire chain_3;
  wire chain_4;
  wire scan_en_buffered;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(in_data), .QN(stage_qn));
  INVx1_ASAP7_75t_R inverter_1 (.A(stage_qn), .Y(chain_1));
  INVx1_ASAP7_75t_R inverter_2 (.A(chain_1), .Y(chain_2));
  INVx1_ASAP7_75t_R inverter_3 (.A(chain_2), .Y(chain_3));
  INVx1_ASAP7_75t_R inverter_4 (.A(chain_3), .Y(chain_4));
  DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(chain_4), .QN(out_data));

  // a load inside the partition, where the check reads the value that scan_en holds
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
endmodule
