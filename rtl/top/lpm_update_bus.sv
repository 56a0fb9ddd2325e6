// Update bus from the engine to the four pipes, and read-back from them.
// Stage k sits below pipe k, registers the slot from stage k-1 (the engine for
// stage 0), drives pipe k and feeds stage k+1, so pipe k sees a slot k+1
// cycles after the engine sends it. Read data returns westward through the
// same stages, each merging its pipe's data into what comes from the east.
module lpm_update_bus (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // slot from the engine
  input  logic                 slot_valid,
  input  logic [2:0]           slot_wr_target,
  input  logic [8:0]           slot_wr_addr,
  input  logic [127:0]         slot_wr_data,
  input  logic                 slot_bm_we,
  input  logic [6:0]           slot_bm_addr,
  input  logic [63:0]          slot_bm_data,
  input  logic [2:0]           slot_rd_target,
  input  logic [8:0]           slot_rd_addr,
  input  logic [1:0]           slot_rd_pipe,
  input  logic                 slot_clear_last,

  // read-back to the engine
  output logic                 rbk_valid,
  output logic [127:0]         rbk_data,

  // one copy of the slot for each pipe
  output logic [3:0]           upd_valid,
  output logic [3:0][2:0]      upd_wr_target,
  output logic [3:0][8:0]      upd_wr_addr,
  output logic [3:0][127:0]    upd_wr_data,
  output logic [3:0]           upd_bm_we,
  output logic [3:0][6:0]      upd_bm_addr,
  output logic [3:0][63:0]     upd_bm_data,
  output logic [3:0][2:0]      upd_rd_target,
  output logic [3:0][8:0]      upd_rd_addr,
  output logic [3:0]           upd_rd_sel,
  output logic [3:0]           upd_clear_last,

  // read-back from each pipe
  input  logic [3:0]           pipe_rbk_valid,
  input  logic [3:0][127:0]    pipe_rbk_data
);

  // slot fields as each stage takes them
  logic [3:0]        in_valid;
  logic [3:0][2:0]   in_wr_target;
  logic [3:0][8:0]   in_wr_addr;
  logic [3:0][127:0] in_wr_data;
  logic [3:0]        in_bm_we;
  logic [3:0][6:0]   in_bm_addr;
  logic [3:0][63:0]  in_bm_data;
  logic [3:0][2:0]   in_rd_target;
  logic [3:0][8:0]   in_rd_addr;
  logic [3:0][1:0]   in_rd_pipe;
  logic [3:0]        in_clear_last;

  // read pipe, carried east by every stage but the last
  logic [2:0][1:0]   stage_rd_pipe;

  assign in_valid[0] = slot_valid;
  assign in_wr_target[0] = slot_wr_target;
  assign in_wr_addr[0] = slot_wr_addr;
  assign in_wr_data[0] = slot_wr_data;
  assign in_bm_we[0] = slot_bm_we;
  assign in_bm_addr[0] = slot_bm_addr;
  assign in_bm_data[0] = slot_bm_data;
  assign in_rd_target[0] = slot_rd_target;
  assign in_rd_addr[0] = slot_rd_addr;
  assign in_rd_pipe[0] = slot_rd_pipe;
  assign in_clear_last[0] = slot_clear_last;

  for (genvar k = 1; k < 4; k++) begin : gen_chain
    assign in_valid[k] = upd_valid[k-1];
    assign in_wr_target[k] = upd_wr_target[k-1];
    assign in_wr_addr[k] = upd_wr_addr[k-1];
    assign in_wr_data[k] = upd_wr_data[k-1];
    assign in_bm_we[k] = upd_bm_we[k-1];
    assign in_bm_addr[k] = upd_bm_addr[k-1];
    assign in_bm_data[k] = upd_bm_data[k-1];
    assign in_rd_target[k] = upd_rd_target[k-1];
    assign in_rd_addr[k] = upd_rd_addr[k-1];
    assign in_rd_pipe[k] = stage_rd_pipe[k-1];
    assign in_clear_last[k] = upd_clear_last[k-1];
  end

  // slot stages
  for (genvar k = 0; k < 4; k++) begin : gen_stage
    logic         take;
    logic         wide_load;
    logic         wide_clk;
    logic [8:0]   wr_addr_q;
    logic [127:0] wr_data_q;
    logic [6:0]   bm_addr_q;
    logic [63:0]  bm_data_q;
    logic [8:0]   rd_addr_q;

    assign take = rst_n & in_valid[k];

    // Control fields are loaded in every cycle and read zero without a slot,
    // so a pipe never acts on a stale target or read select.
    always_ff @(posedge clk) begin
      upd_valid[k] <= take;
      upd_wr_target[k] <= take ? in_wr_target[k] : 3'd0;
      upd_bm_we[k] <= take & in_bm_we[k];
      upd_rd_target[k] <= take ? in_rd_target[k] : 3'd0;
      upd_rd_sel[k] <= take & (in_rd_target[k] != 3'd0) & (in_rd_pipe[k] == 2'(k));
      upd_clear_last[k] <= take & in_clear_last[k];
    end

    if (k < 3) begin : gen_rd_pipe
      always_ff @(posedge clk) begin
        stage_rd_pipe[k] <= take ? in_rd_pipe[k] : 2'd0;
      end
    end

    // addresses and data only load with a slot
    assign wide_load = in_valid[k] | ~rst_n;

    lpm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (wide_load),
      .test_enable (scan_en),
      .gated_clk   (wide_clk)
    );

    always_ff @(posedge wide_clk) begin
      wr_addr_q <= in_wr_addr[k];
      wr_data_q <= in_wr_data[k];
      bm_addr_q <= in_bm_addr[k];
      bm_data_q <= in_bm_data[k];
      rd_addr_q <= in_rd_addr[k];
    end

    assign upd_wr_addr[k] = wr_addr_q;
    assign upd_wr_data[k] = wr_data_q;
    assign upd_bm_addr[k] = bm_addr_q;
    assign upd_bm_data[k] = bm_data_q;
    assign upd_rd_addr[k] = rd_addr_q;
  end

  // read-back merge
  // Each stage masks its inputs by their valid bits, because a pipe's
  // read-back data is only defined while its valid is high and the stage
  // registers hold their last data between reads.
  logic [4:0]        merge_valid;
  logic [4:0][127:0] merge_data;

  assign merge_valid[4] = 1'b0;
  assign merge_data[4] = 128'd0;

  for (genvar k = 0; k < 4; k++) begin : gen_merge
    logic         any_valid;
    logic         merge_load;
    logic         merge_clk;
    logic [127:0] data_q;

    assign any_valid = pipe_rbk_valid[k] | merge_valid[k+1];
    assign merge_load = any_valid | ~rst_n;

    always_ff @(posedge clk) begin
      merge_valid[k] <= rst_n & any_valid;
    end

    lpm_clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (merge_load),
      .test_enable (scan_en),
      .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      data_q <= ({128{pipe_rbk_valid[k]}} & pipe_rbk_data[k]) | ({128{merge_valid[k+1]}} & merge_data[k+1]);
    end

    assign merge_data[k] = data_q;
  end

  assign rbk_valid = merge_valid[0];
  assign rbk_data = merge_data[0];

endmodule
