// Read-back register. The update bus ORs the four pipes' read-back, so
// rbk_data is zero whenever rbk_valid is low. The one exception is the first
// cycle of a reset, in which every slot in flight is dropped anyway.
module lpm_readback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         table16_valid,
  input  logic [127:0] table16_row,
  input  logic         level24_valid,
  input  logic [127:0] level24_row,
  input  logic         level32_valid,
  input  logic [127:0] level32_row,

  output logic         rbk_valid,
  output logic [127:0] rbk_data
);

  // one read is outstanding at a time, so at most one source is valid
  logic         read_done;
  logic [127:0] read_row;

  assign read_done = table16_valid || level24_valid || level32_valid;
  assign read_row = ({128{table16_valid}} & table16_row) | ({128{level24_valid}} & level24_row) | ({128{level32_valid}} & level32_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbk_valid <= 1'b0;
    end else begin
      rbk_valid <= read_done;
    end
  end

  // The gate opens for a read and for the cycle after it, which clears the
  // data. In reset the sources are low after one edge, so the data clears
  // without a reset of its own.
  logic data_clk;

  lpm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_done || rbk_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rbk_data <= read_row;
  end

endmodule
