// Lookup pipe of one cluster. A request taken at edge 0 reads the tenant
// directory and level 16 at edge 1, level 24 at edge 3 and level 32 at edge 5,
// while the short-prefix table is matched beside them, and its response leaves
// the registers loaded at edge 7. Update slots travel down the same stages in
// step with the lookups, so each table is written at the edge at which a
// lookup in the slot's position would read it.
module lpm_pipe #(
  parameter int SHORT_ENTRIES = lpm_pkg::SHORT_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,

  // verilator lint_off UNUSEDSIGNAL
  // test_mode and scan_in serve the scan chains stitched after placement
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  output logic [5:0]   scan_out,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_tenant,
  input  logic         req_family,
  input  logic [95:0]  req_addr,
  // verilator lint_off UNUSEDSIGNAL
  // the flow hash is read only by the final revision
  input  logic [15:0]  req_hash,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   req_tag,

  // response
  output logic         rsp_valid,
  output logic [7:0]   rsp_tag,
  output logic [13:0]  rsp_nexthop,
  output logic [2:0]   rsp_level,

  // update bus
  input  logic         upd_valid,
  input  logic [2:0]   upd_wr_target,
  input  logic [8:0]   upd_wr_addr,
  input  logic [127:0] upd_wr_data,
  input  logic         upd_bm_we,
  input  logic [6:0]   upd_bm_addr,
  input  logic [63:0]  upd_bm_data,
  input  logic [2:0]   upd_rd_target,
  input  logic [8:0]   upd_rd_addr,
  input  logic         upd_rd_sel,
  input  logic         upd_clear_last,
  output logic         rbk_valid,
  output logic [127:0] rbk_data
);

  assign scan_out = 6'd0;

  // S0, request and slot
  logic         s0_valid;
  logic [7:0]   s0_tenant;
  logic         s0_family;
  logic [95:0]  s0_addr;
  logic [7:0]   s0_tag;

  logic         upd0_write_tenant;
  logic         upd0_write_level16;
  logic         upd0_write_short;
  logic         upd0_write_level24;
  logic         upd0_write_level32;
  logic         upd0_bitmap_level24;
  logic         upd0_bitmap_level32;
  logic         upd0_read_tenant;
  logic         upd0_read_level16;
  logic         upd0_read_level24;
  logic         upd0_read_level32;
  logic [8:0]   upd0_write_address;
  logic [127:0] upd0_write_data;
  logic [6:0]   upd0_bitmap_address;
  logic [63:0]  upd0_bitmap_data;
  logic [8:0]   upd0_read_address;

  lpm_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_tenant          (req_tenant),
    .req_family          (req_family),
    .req_addr            (req_addr),
    .req_tag             (req_tag),
    .upd_valid           (upd_valid),
    .upd_wr_target       (upd_wr_target),
    .upd_wr_addr         (upd_wr_addr),
    .upd_wr_data         (upd_wr_data),
    .upd_bm_we           (upd_bm_we),
    .upd_bm_addr         (upd_bm_addr),
    .upd_bm_data         (upd_bm_data),
    .upd_rd_target       (upd_rd_target),
    .upd_rd_addr         (upd_rd_addr),
    .upd_rd_sel          (upd_rd_sel),
    .upd_clear_last      (upd_clear_last),
    .lookup_valid        (s0_valid),
    .lookup_tenant       (s0_tenant),
    .lookup_family       (s0_family),
    .lookup_addr         (s0_addr),
    .lookup_tag          (s0_tag),
    .slot_write_tenant   (upd0_write_tenant),
    .slot_write_level16  (upd0_write_level16),
    .slot_write_short    (upd0_write_short),
    .slot_write_level24  (upd0_write_level24),
    .slot_write_level32  (upd0_write_level32),
    .slot_bitmap_level24 (upd0_bitmap_level24),
    .slot_bitmap_level32 (upd0_bitmap_level32),
    .slot_read_tenant    (upd0_read_tenant),
    .slot_read_level16   (upd0_read_level16),
    .slot_read_level24   (upd0_read_level24),
    .slot_read_level32   (upd0_read_level32),
    .slot_write_address  (upd0_write_address),
    .slot_write_data     (upd0_write_data),
    .slot_bitmap_address (upd0_bitmap_address),
    .slot_bitmap_data    (upd0_bitmap_data),
    .slot_read_address   (upd0_read_address)
  );

  // key and bucket
  logic [31:0] s0_key;
  logic [7:0]  bucket;

  assign s0_key = s0_family ? s0_addr[63:32] : s0_addr[31:0];

  lpm_bucket_hash u_bucket_hash (
    .key_high (s0_key[31:16]),
    .tenant   (s0_tenant),
    .family   (s0_family),
    .bucket   (bucket)
  );

  // tenant directory and level 16, read at edge 1
  logic        tenant_enable;
  logic [7:0]  tenant_address;
  logic        level16_enable;
  logic [7:0]  level16_address;

  assign tenant_enable = s0_valid || upd0_write_tenant || upd0_read_tenant;
  assign level16_enable = s0_valid || upd0_write_level16 || upd0_read_level16;

  // a slot that writes a table reads it at the written row
  always_comb begin
    if (upd0_write_tenant) begin
      tenant_address = upd0_write_address[7:0];
    end else if (upd0_read_tenant) begin
      tenant_address = upd0_read_address[7:0];
    end else begin
      tenant_address = s0_tenant;
    end
  end

  always_comb begin
    if (upd0_write_level16) begin
      level16_address = upd0_write_address[7:0];
    end else if (upd0_read_level16) begin
      level16_address = upd0_read_address[7:0];
    end else begin
      level16_address = bucket;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  // bits above the tables' widths are written as zero and never read
  logic [63:0]  tenant_data;
  logic [127:0] level16_data;
  // verilator lint_on UNUSEDSIGNAL

  lpm_sram_256x64 u_tenant_dir (
    .clk   (clk),
    .ce    (tenant_enable),
    .we    (upd0_write_tenant),
    .addr  (tenant_address),
    .wdata ({1'b0, upd0_write_data[62:0]}),
    .rdata (tenant_data)
  );

  lpm_sram_256x128 u_level16 (
    .clk   (clk),
    .ce    (level16_enable),
    .we    (upd0_write_level16),
    .addr  (level16_address),
    .wdata ({5'b0, upd0_write_data[122:0]}),
    .rdata (level16_data)
  );

  // short-prefix table, result in S3
  logic        short_found;
  logic [13:0] short_next_hop;

  lpm_short_table #(
    .SHORT_ENTRIES (SHORT_ENTRIES)
  ) u_short_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (upd0_write_short),
    .write_index (upd0_write_address[4:0]),
    .write_data  (upd0_write_data[43:0]),
    .ipv4_prefix (s0_addr[31:17]),
    .ipv6_prefix (s0_addr[63:49]),
    .tenant      (s0_tenant),
    .family      (s0_family),
    .found       (short_found),
    .next_hop    (short_next_hop)
  );

  // S1
  logic        s1_valid;
  logic [31:0] s1_key;
  logic [31:0] s1_root_address;
  logic [7:0]  s1_tenant;
  logic        s1_family;
  logic [7:0]  s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_key <= s0_key;
    s1_root_address <= s0_addr[95:64];
    s1_tenant <= s0_tenant;
    s1_family <= s0_family;
    s1_tag <= s0_tag;
  end

  // slot S1, carrying what levels 24 and 32 need
  logic         upd1_write_level24;
  logic         upd1_write_level32;
  logic         upd1_bitmap_level24;
  logic         upd1_bitmap_level32;
  logic         upd1_read_tenant;
  logic         upd1_read_level16;
  logic         upd1_read_level24;
  logic         upd1_read_level32;
  logic [8:0]   upd1_address24;
  logic [8:0]   upd1_address32;
  logic [6:0]   upd1_bitmap_address;
  logic [127:0] upd1_write_data;
  logic [63:0]  upd1_bitmap_data;
  logic         upd0_chunk_levels;
  logic         upd1_clk;

  assign upd0_chunk_levels = upd0_write_level24 || upd0_write_level32 || upd0_bitmap_level24 || upd0_bitmap_level32 || upd0_read_level24 || upd0_read_level32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd1_write_level24 <= 1'b0;
      upd1_write_level32 <= 1'b0;
      upd1_bitmap_level24 <= 1'b0;
      upd1_bitmap_level32 <= 1'b0;
      upd1_read_tenant <= 1'b0;
      upd1_read_level16 <= 1'b0;
      upd1_read_level24 <= 1'b0;
      upd1_read_level32 <= 1'b0;
    end else begin
      upd1_write_level24 <= upd0_write_level24;
      upd1_write_level32 <= upd0_write_level32;
      upd1_bitmap_level24 <= upd0_bitmap_level24;
      upd1_bitmap_level32 <= upd0_bitmap_level32;
      upd1_read_tenant <= upd0_read_tenant;
      upd1_read_level16 <= upd0_read_level16;
      upd1_read_level24 <= upd0_read_level24;
      upd1_read_level32 <= upd0_read_level32;
    end
  end

  lpm_clock_gate u_upd1_clock_gate (
    .clk         (clk),
    .enable      (upd0_chunk_levels || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (upd1_clk)
  );

  always_ff @(posedge upd1_clk) begin
    upd1_address24 <= upd0_write_level24 ? upd0_write_address : upd0_read_address;
    upd1_address32 <= upd0_write_level32 ? upd0_write_address : upd0_read_address;
    upd1_bitmap_address <= upd0_bitmap_address;
    upd1_write_data <= upd0_write_data;
    upd1_bitmap_data <= upd0_bitmap_data;
  end

  // tenant and level-16 rows, registered at edge 2
  logic        table_read_q;
  logic        table_row_clk;
  logic [62:0] tenant_row;
  logic [122:0] bucket_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_q <= 1'b0;
    end else begin
      table_read_q <= tenant_enable || level16_enable;
    end
  end

  lpm_clock_gate u_table_row_clock_gate (
    .clk         (clk),
    .enable      (table_read_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_row_clk)
  );

  always_ff @(posedge table_row_clk) begin
    tenant_row <= tenant_data[62:0];
    bucket_row <= level16_data[122:0];
  end

  // S2
  logic        s2_valid;
  logic [31:0] s2_key;
  logic [31:0] s2_root_address;
  logic [7:0]  s2_tenant;
  logic        s2_family;
  logic [7:0]  s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_key <= s1_key;
    s2_root_address <= s1_root_address;
    s2_tenant <= s1_tenant;
    s2_family <= s1_family;
    s2_tag <= s1_tag;
  end

  // slot S2
  logic         upd2_write_level24;
  logic         upd2_write_level32;
  logic         upd2_bitmap_level24;
  logic         upd2_bitmap_level32;
  logic         upd2_read_tenant;
  logic         upd2_read_level16;
  logic         upd2_read_level24;
  logic         upd2_read_level32;
  logic [8:0]   upd2_address24;
  logic [8:0]   upd2_address32;
  logic [6:0]   upd2_bitmap_address;
  logic [127:0] upd2_write_data;
  logic [63:0]  upd2_bitmap_data;
  logic         upd1_chunk_levels;
  logic         upd2_clk;

  assign upd1_chunk_levels = upd1_write_level24 || upd1_write_level32 || upd1_bitmap_level24 || upd1_bitmap_level32 || upd1_read_level24 || upd1_read_level32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd2_write_level24 <= 1'b0;
      upd2_write_level32 <= 1'b0;
      upd2_bitmap_level24 <= 1'b0;
      upd2_bitmap_level32 <= 1'b0;
      upd2_read_tenant <= 1'b0;
      upd2_read_level16 <= 1'b0;
      upd2_read_level24 <= 1'b0;
      upd2_read_level32 <= 1'b0;
    end else begin
      upd2_write_level24 <= upd1_write_level24;
      upd2_write_level32 <= upd1_write_level32;
      upd2_bitmap_level24 <= upd1_bitmap_level24;
      upd2_bitmap_level32 <= upd1_bitmap_level32;
      upd2_read_tenant <= upd1_read_tenant;
      upd2_read_level16 <= upd1_read_level16;
      upd2_read_level24 <= upd1_read_level24;
      upd2_read_level32 <= upd1_read_level32;
    end
  end

  lpm_clock_gate u_upd2_clock_gate (
    .clk         (clk),
    .enable      (upd1_chunk_levels || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (upd2_clk)
  );

  always_ff @(posedge upd2_clk) begin
    upd2_address24 <= upd1_address24;
    upd2_address32 <= upd1_address32;
    upd2_bitmap_address <= upd1_bitmap_address;
    upd2_write_data <= upd1_write_data;
    upd2_bitmap_data <= upd1_bitmap_data;
  end

  // level-16 way and best result so far
  logic        way_hit;
  logic [1:0]  way_kind;
  logic [13:0] way_value;
  logic        level24_decides;
  logic        level32_decides;

  lpm_way_select u_way_select (
    .bucket_row (bucket_row),
    .key_high   (s2_key[31:16]),
    .tenant     (s2_tenant),
    .family     (s2_family),
    .hit        (way_hit),
    .kind       (way_kind),
    .value      (way_value)
  );

  // level 24, read at edge 3 and selected in S4
  logic [12:0]  s3_key;
  logic [12:0]  s4_key;
  logic [15:0]  s4_lane;
  logic [1:0]   level24_kind;
  logic [13:0]  level24_value;
  logic [1:0]   level24_code;
  logic         level24_readback_valid;
  logic [127:0] level24_readback_row;

  lpm_chunk_level u_level24 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lookup_read         (s2_valid && level24_decides),
    .lookup_chunk        (way_value[3:0]),
    .lookup_index        (s2_key[15:11]),
    .slot_write          (upd2_write_level24),
    .slot_read           (upd2_read_level24),
    .slot_address        (upd2_address24),
    .slot_data           (upd2_write_data),
    .slot_bitmap_write   (upd2_bitmap_level24),
    .slot_bitmap_address (upd2_bitmap_address),
    .slot_bitmap_data    (upd2_bitmap_data),
    .select_lane         (s4_lane),
    .select_code         (s4_key[12:8]),
    .entry_kind          (level24_kind),
    .entry_value         (level24_value),
    .entry_code          (level24_code),
    .readback_valid      (level24_readback_valid),
    .readback_row        (level24_readback_row)
  );

  // S3 and S4
  logic       s3_valid;
  logic       s4_valid;
  logic [7:0] s3_tag;
  logic [7:0] s4_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // the lanes are decoded a stage early to keep the decode off the select
  always_ff @(posedge clk) begin
    s3_key <= s2_key[12:0];
    s3_tag <= s2_tag;
    s4_key <= s3_key;
    s4_lane <= 16'd1 << s3_key[11:8];
    s4_tag <= s3_tag;
  end

  // slot S3 and S4, carrying what level 32 needs
  logic         upd3_write_level32;
  logic         upd3_bitmap_level32;
  logic         upd3_read_level32;
  logic [8:0]   upd3_address32;
  logic [6:0]   upd3_bitmap_address;
  logic [127:0] upd3_write_data;
  logic [63:0]  upd3_bitmap_data;
  logic         upd2_level32;
  logic         upd3_clk;

  logic         upd4_write_level32;
  logic         upd4_bitmap_level32;
  logic         upd4_read_level32;
  logic [8:0]   upd4_address32;
  logic [6:0]   upd4_bitmap_address;
  logic [127:0] upd4_write_data;
  logic [63:0]  upd4_bitmap_data;
  logic         upd3_level32;
  logic         upd4_clk;

  assign upd2_level32 = upd2_write_level32 || upd2_bitmap_level32 || upd2_read_level32;
  assign upd3_level32 = upd3_write_level32 || upd3_bitmap_level32 || upd3_read_level32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd3_write_level32 <= 1'b0;
      upd3_bitmap_level32 <= 1'b0;
      upd3_read_level32 <= 1'b0;
      upd4_write_level32 <= 1'b0;
      upd4_bitmap_level32 <= 1'b0;
      upd4_read_level32 <= 1'b0;
    end else begin
      upd3_write_level32 <= upd2_write_level32;
      upd3_bitmap_level32 <= upd2_bitmap_level32;
      upd3_read_level32 <= upd2_read_level32;
      upd4_write_level32 <= upd3_write_level32;
      upd4_bitmap_level32 <= upd3_bitmap_level32;
      upd4_read_level32 <= upd3_read_level32;
    end
  end

  lpm_clock_gate u_upd3_clock_gate (
    .clk         (clk),
    .enable      (upd2_level32 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (upd3_clk)
  );

  always_ff @(posedge upd3_clk) begin
    upd3_address32 <= upd2_address32;
    upd3_bitmap_address <= upd2_bitmap_address;
    upd3_write_data <= upd2_write_data;
    upd3_bitmap_data <= upd2_bitmap_data;
  end

  lpm_clock_gate u_upd4_clock_gate (
    .clk         (clk),
    .enable      (upd3_level32 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (upd4_clk)
  );

  always_ff @(posedge upd4_clk) begin
    upd4_address32 <= upd3_address32;
    upd4_bitmap_address <= upd3_bitmap_address;
    upd4_write_data <= upd3_write_data;
    upd4_bitmap_data <= upd3_bitmap_data;
  end

  // level 32, read at edge 5 and selected in S6
  logic [4:0]   s5_key;
  logic [4:0]   s6_key;
  logic [15:0]  s6_lane;
  logic [1:0]   level32_kind;
  logic [13:0]  level32_value;
  logic [1:0]   level32_code;
  logic         level32_readback_valid;
  logic [127:0] level32_readback_row;

  lpm_chunk_level u_level32 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lookup_read         (s4_valid && level32_decides),
    .lookup_chunk        (level24_value[3:0]),
    .lookup_index        (s4_key[7:3]),
    .slot_write          (upd4_write_level32),
    .slot_read           (upd4_read_level32),
    .slot_address        (upd4_address32),
    .slot_data           (upd4_write_data),
    .slot_bitmap_write   (upd4_bitmap_level32),
    .slot_bitmap_address (upd4_bitmap_address),
    .slot_bitmap_data    (upd4_bitmap_data),
    .select_lane         (s6_lane),
    .select_code         (s6_key),
    .entry_kind          (level32_kind),
    .entry_value         (level32_value),
    .entry_code          (level32_code),
    .readback_valid      (level32_readback_valid),
    .readback_row        (level32_readback_row)
  );

  // S5 and S6
  logic       s5_valid;
  logic       s6_valid;
  logic [7:0] s5_tag;
  logic [7:0] s6_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_key <= s4_key[4:0];
    s5_tag <= s4_tag;
    s6_key <= s5_key;
    s6_lane <= 16'd1 << s5_key[3:0];
    s6_tag <= s5_tag;
  end

  // result and response
  lpm_result_select u_result_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .family          (s2_family),
    .root_address    (s2_root_address),
    .tenant_row      (tenant_row),
    .way_hit         (way_hit),
    .way_kind        (way_kind),
    .way_value       (way_value),
    .level24_decides (level24_decides),
    .short_found     (short_found),
    .short_next_hop  (short_next_hop),
    .level24_kind    (level24_kind),
    .level24_value   (level24_value),
    .level24_code    (level24_code),
    .level32_decides (level32_decides),
    .lookup_valid    (s6_valid),
    .lookup_tag      (s6_tag),
    .level32_kind    (level32_kind),
    .level32_value   (level32_value),
    .level32_code    (level32_code),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_nexthop     (rsp_nexthop),
    .rsp_level       (rsp_level)
  );

  // read-back
  logic         table16_readback_valid;
  logic [127:0] table16_readback_row;

  assign table16_readback_valid = upd2_read_tenant || upd2_read_level16;
  assign table16_readback_row = upd2_read_tenant ? {65'd0, tenant_row} : {5'd0, bucket_row};

  lpm_readback u_readback (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .table16_valid (table16_readback_valid),
    .table16_row   (table16_readback_row),
    .level24_valid (level24_readback_valid),
    .level24_row   (level24_readback_row),
    .level32_valid (level32_readback_valid),
    .level32_row   (level32_readback_row),
    .rbk_valid     (rbk_valid),
    .rbk_data      (rbk_data)
  );

endmodule
