// Alderamin-LPM top level: four lookup pipes, the update engine and bus, the
// command buffer and the AXI4-Lite slave. The cluster ports go straight to
// their pipes. Route commands arrive over AXI4-Lite on axi_clk, wait in the
// command buffer, and the engine on clk turns them into slots that the bus
// carries to every pipe.
module lpm_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // The last eight chains are the top's own and are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  // cluster 0
  input  logic         c0_req_valid,
  output logic         c0_req_ready,
  input  logic [7:0]   c0_req_tenant,
  input  logic         c0_req_family,
  // Address bits 63 to 32 are read by neither family.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] c0_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  c0_req_hash,
  input  logic [7:0]   c0_req_tag,
  output logic         c0_rsp_valid,
  output logic [7:0]   c0_rsp_tag,
  output logic [13:0]  c0_rsp_nexthop,
  output logic [2:0]   c0_rsp_level,

  // cluster 1
  input  logic         c1_req_valid,
  output logic         c1_req_ready,
  input  logic [7:0]   c1_req_tenant,
  input  logic         c1_req_family,
  // Address bits 63 to 32 are read by neither family.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] c1_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  c1_req_hash,
  input  logic [7:0]   c1_req_tag,
  output logic         c1_rsp_valid,
  output logic [7:0]   c1_rsp_tag,
  output logic [13:0]  c1_rsp_nexthop,
  output logic [2:0]   c1_rsp_level,

  // cluster 2
  input  logic         c2_req_valid,
  output logic         c2_req_ready,
  input  logic [7:0]   c2_req_tenant,
  input  logic         c2_req_family,
  // Address bits 63 to 32 are read by neither family.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] c2_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  c2_req_hash,
  input  logic [7:0]   c2_req_tag,
  output logic         c2_rsp_valid,
  output logic [7:0]   c2_rsp_tag,
  output logic [13:0]  c2_rsp_nexthop,
  output logic [2:0]   c2_rsp_level,

  // cluster 3
  input  logic         c3_req_valid,
  output logic         c3_req_ready,
  input  logic [7:0]   c3_req_tenant,
  input  logic         c3_req_family,
  // Address bits 63 to 32 are read by neither family.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] c3_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  c3_req_hash,
  input  logic [7:0]   c3_req_tag,
  output logic         c3_rsp_valid,
  output logic [7:0]   c3_rsp_tag,
  output logic [13:0]  c3_rsp_nexthop,
  output logic [2:0]   c3_rsp_level,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic core_rst_n;
  logic axi_rst_sync_n;

  // resets
  lpm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  lpm_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // update bus wires
  logic [3:0]         upd_valid;
  logic [3:0][2:0]    upd_wr_target;
  logic [3:0][8:0]    upd_wr_addr;
  logic [3:0][127:0]  upd_wr_data;
  logic [3:0]         upd_bm_we;
  logic [3:0][6:0]    upd_bm_addr;
  logic [3:0][63:0]   upd_bm_data;
  logic [3:0][2:0]    upd_rd_target;
  logic [3:0][8:0]    upd_rd_addr;
  logic [3:0]         upd_rd_sel;
  logic [3:0]         upd_clear_last;
  logic [3:0]         pipe_rbk_valid;
  logic [3:0][127:0]  pipe_rbk_data;

  // pipe 0
  lpm_pipe u_pipe0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0]),
    .req_valid      (c0_req_valid),
    .req_ready      (c0_req_ready),
    .req_tenant     (c0_req_tenant),
    .req_family     (c0_req_family),
    .req_addr       ({c0_req_addr[127:64], c0_req_addr[31:0]}),
    .req_hash       (c0_req_hash),
    .req_tag        (c0_req_tag),
    .rsp_valid      (c0_rsp_valid),
    .rsp_tag        (c0_rsp_tag),
    .rsp_nexthop    (c0_rsp_nexthop),
    .rsp_level      (c0_rsp_level),
    .upd_valid      (upd_valid[0]),
    .upd_wr_target  (upd_wr_target[0]),
    .upd_wr_addr    (upd_wr_addr[0]),
    .upd_wr_data    (upd_wr_data[0]),
    .upd_bm_we      (upd_bm_we[0]),
    .upd_bm_addr    (upd_bm_addr[0]),
    .upd_bm_data    (upd_bm_data[0]),
    .upd_rd_target  (upd_rd_target[0]),
    .upd_rd_addr    (upd_rd_addr[0]),
    .upd_rd_sel     (upd_rd_sel[0]),
    .upd_clear_last (upd_clear_last[0]),
    .rbk_valid      (pipe_rbk_valid[0]),
    .rbk_data       (pipe_rbk_data[0])
  );

  // pipe 1
  lpm_pipe u_pipe1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6]),
    .req_valid      (c1_req_valid),
    .req_ready      (c1_req_ready),
    .req_tenant     (c1_req_tenant),
    .req_family     (c1_req_family),
    .req_addr       ({c1_req_addr[127:64], c1_req_addr[31:0]}),
    .req_hash       (c1_req_hash),
    .req_tag        (c1_req_tag),
    .rsp_valid      (c1_rsp_valid),
    .rsp_tag        (c1_rsp_tag),
    .rsp_nexthop    (c1_rsp_nexthop),
    .rsp_level      (c1_rsp_level),
    .upd_valid      (upd_valid[1]),
    .upd_wr_target  (upd_wr_target[1]),
    .upd_wr_addr    (upd_wr_addr[1]),
    .upd_wr_data    (upd_wr_data[1]),
    .upd_bm_we      (upd_bm_we[1]),
    .upd_bm_addr    (upd_bm_addr[1]),
    .upd_bm_data    (upd_bm_data[1]),
    .upd_rd_target  (upd_rd_target[1]),
    .upd_rd_addr    (upd_rd_addr[1]),
    .upd_rd_sel     (upd_rd_sel[1]),
    .upd_clear_last (upd_clear_last[1]),
    .rbk_valid      (pipe_rbk_valid[1]),
    .rbk_data       (pipe_rbk_data[1])
  );

  // pipe 2
  lpm_pipe u_pipe2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12]),
    .req_valid      (c2_req_valid),
    .req_ready      (c2_req_ready),
    .req_tenant     (c2_req_tenant),
    .req_family     (c2_req_family),
    .req_addr       ({c2_req_addr[127:64], c2_req_addr[31:0]}),
    .req_hash       (c2_req_hash),
    .req_tag        (c2_req_tag),
    .rsp_valid      (c2_rsp_valid),
    .rsp_tag        (c2_rsp_tag),
    .rsp_nexthop    (c2_rsp_nexthop),
    .rsp_level      (c2_rsp_level),
    .upd_valid      (upd_valid[2]),
    .upd_wr_target  (upd_wr_target[2]),
    .upd_wr_addr    (upd_wr_addr[2]),
    .upd_wr_data    (upd_wr_data[2]),
    .upd_bm_we      (upd_bm_we[2]),
    .upd_bm_addr    (upd_bm_addr[2]),
    .upd_bm_data    (upd_bm_data[2]),
    .upd_rd_target  (upd_rd_target[2]),
    .upd_rd_addr    (upd_rd_addr[2]),
    .upd_rd_sel     (upd_rd_sel[2]),
    .upd_clear_last (upd_clear_last[2]),
    .rbk_valid      (pipe_rbk_valid[2]),
    .rbk_data       (pipe_rbk_data[2])
  );

  // pipe 3
  lpm_pipe u_pipe3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18]),
    .req_valid      (c3_req_valid),
    .req_ready      (c3_req_ready),
    .req_tenant     (c3_req_tenant),
    .req_family     (c3_req_family),
    .req_addr       ({c3_req_addr[127:64], c3_req_addr[31:0]}),
    .req_hash       (c3_req_hash),
    .req_tag        (c3_req_tag),
    .rsp_valid      (c3_rsp_valid),
    .rsp_tag        (c3_rsp_tag),
    .rsp_nexthop    (c3_rsp_nexthop),
    .rsp_level      (c3_rsp_level),
    .upd_valid      (upd_valid[3]),
    .upd_wr_target  (upd_wr_target[3]),
    .upd_wr_addr    (upd_wr_addr[3]),
    .upd_wr_data    (upd_wr_data[3]),
    .upd_bm_we      (upd_bm_we[3]),
    .upd_bm_addr    (upd_bm_addr[3]),
    .upd_bm_data    (upd_bm_data[3]),
    .upd_rd_target  (upd_rd_target[3]),
    .upd_rd_addr    (upd_rd_addr[3]),
    .upd_rd_sel     (upd_rd_sel[3]),
    .upd_clear_last (upd_clear_last[3]),
    .rbk_valid      (pipe_rbk_valid[3]),
    .rbk_data       (pipe_rbk_data[3])
  );

  assign scan_out[31:24] = 8'd0;

  // request activity for the read pipe choice
  // The valids are registered next to the cluster ports, so that no port
  // path runs across the die to the engine. The engine only uses them to pick
  // the pipe for a read slot, and a view one cycle old serves for that.
  logic [3:0] req_offered;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_offered <= 4'd0;
    end else begin
      req_offered <= {c3_req_valid, c2_req_valid, c1_req_valid, c0_req_valid};
    end
  end

  // update engine
  logic [7:0]   cmd_count;
  logic         cmd_pop;
  logic [63:0]  cmd_data;
  logic [6:0]   cmd_index;
  logic         engine_busy;
  logic         engine_clearing;
  logic [15:0]  err_count;
  logic         err_valid;
  logic [6:0]   err_index;
  logic [2:0]   err_cause;
  logic         slot_valid;
  logic [2:0]   slot_wr_target;
  logic [8:0]   slot_wr_addr;
  logic [127:0] slot_wr_data;
  logic         slot_bm_we;
  logic [6:0]   slot_bm_addr;
  logic [63:0]  slot_bm_data;
  logic [2:0]   slot_rd_target;
  logic [8:0]   slot_rd_addr;
  logic [1:0]   slot_rd_pipe;
  logic         slot_clear_last;
  logic         rbk_valid;
  logic [127:0] rbk_data;

  lpm_update_engine u_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_count       (cmd_count),
    .cmd_pop         (cmd_pop),
    .cmd_data        (cmd_data),
    .cmd_index       (cmd_index),
    .busy            (engine_busy),
    .clearing        (engine_clearing),
    .err_count       (err_count),
    .err_valid       (err_valid),
    .err_index       (err_index),
    .err_cause       (err_cause),
    .slot_valid      (slot_valid),
    .slot_wr_target  (slot_wr_target),
    .slot_wr_addr    (slot_wr_addr),
    .slot_wr_data    (slot_wr_data),
    .slot_bm_we      (slot_bm_we),
    .slot_bm_addr    (slot_bm_addr),
    .slot_bm_data    (slot_bm_data),
    .slot_rd_target  (slot_rd_target),
    .slot_rd_addr    (slot_rd_addr),
    .slot_rd_pipe    (slot_rd_pipe),
    .slot_clear_last (slot_clear_last),
    .rbk_valid       (rbk_valid),
    .rbk_data        (rbk_data),
    .req_offered     (req_offered)
  );

  // update bus
  lpm_update_bus u_bus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_wr_target  (slot_wr_target),
    .slot_wr_addr    (slot_wr_addr),
    .slot_wr_data    (slot_wr_data),
    .slot_bm_we      (slot_bm_we),
    .slot_bm_addr    (slot_bm_addr),
    .slot_bm_data    (slot_bm_data),
    .slot_rd_target  (slot_rd_target),
    .slot_rd_addr    (slot_rd_addr),
    .slot_rd_pipe    (slot_rd_pipe),
    .slot_clear_last (slot_clear_last),
    .rbk_valid       (rbk_valid),
    .rbk_data        (rbk_data),
    .upd_valid       (upd_valid),
    .upd_wr_target   (upd_wr_target),
    .upd_wr_addr     (upd_wr_addr),
    .upd_wr_data     (upd_wr_data),
    .upd_bm_we       (upd_bm_we),
    .upd_bm_addr     (upd_bm_addr),
    .upd_bm_data     (upd_bm_data),
    .upd_rd_target   (upd_rd_target),
    .upd_rd_addr     (upd_rd_addr),
    .upd_rd_sel      (upd_rd_sel),
    .upd_clear_last  (upd_clear_last),
    .pipe_rbk_valid  (pipe_rbk_valid),
    .pipe_rbk_data   (pipe_rbk_data)
  );

  // command buffer
  logic [7:0]  free_rows;
  logic        row_write;
  logic        row_offset;
  logic [63:0] row_data;
  logic        row_commit;
  logic        row_commit_two;

  lpm_cmd_buffer u_cmd_buffer (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .row_write      (row_write),
    .row_offset     (row_offset),
    .row_data       (row_data),
    .row_commit     (row_commit),
    .row_commit_two (row_commit_two),
    .free_rows      (free_rows),
    .cmd_pop        (cmd_pop),
    .cmd_data       (cmd_data),
    .cmd_index      (cmd_index),
    .cmd_count      (cmd_count)
  );

  // AXI4-Lite slave
  lpm_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_sync_n),
    .axi_rst_pin_n   (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .engine_busy     (engine_busy),
    .engine_clearing (engine_clearing),
    .err_count       (err_count),
    .err_valid       (err_valid),
    .err_index       (err_index),
    .err_cause       (err_cause),
    .free_rows       (free_rows),
    .row_write       (row_write),
    .row_offset      (row_offset),
    .row_data        (row_data),
    .row_commit      (row_commit),
    .row_commit_two  (row_commit_two)
  );

endmodule
