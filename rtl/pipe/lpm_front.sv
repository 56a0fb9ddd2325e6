// Request and slot front end. The request ports are registered into S0 as
// they are, and the update bus is registered into a notice register one cycle
// before a slot enters S0, so that req_ready can fall in time and still come
// from a flop. A write slot takes the S0 position freed by its one-cycle
// bubble, and a read-only slot waits in the notice register for a free one.
module lpm_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_tenant,
  input  logic         req_family,
  input  logic [95:0]  req_addr,
  input  logic [7:0]   req_tag,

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

  // lookup in S0
  output logic         lookup_valid,
  output logic [7:0]   lookup_tenant,
  output logic         lookup_family,
  output logic [95:0]  lookup_addr,
  output logic [7:0]   lookup_tag,

  // slot in S0
  output logic         slot_write_tenant,
  output logic         slot_write_level16,
  output logic         slot_write_short,
  output logic         slot_write_level24,
  output logic         slot_write_level32,
  output logic         slot_bitmap_level24,
  output logic         slot_bitmap_level32,
  output logic         slot_read_tenant,
  output logic         slot_read_level16,
  output logic         slot_read_level24,
  output logic         slot_read_level32,
  output logic [8:0]   slot_write_address,
  output logic [127:0] slot_write_data,
  output logic [6:0]   slot_bitmap_address,
  output logic [63:0]  slot_bitmap_data,
  output logic [8:0]   slot_read_address
);

  import lpm_pkg::*;

  logic take;

  assign take = req_valid && req_ready;

  // request port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tenant <= req_tenant;
    lookup_family <= req_family;
    lookup_addr <= req_addr;
    lookup_tag <= req_tag;
  end

  // incoming slot
  logic incoming_write;
  logic incoming_read;

  assign incoming_write = upd_valid && (upd_wr_target != TGT_NONE);
  assign incoming_read = upd_valid && upd_rd_sel && (upd_rd_target != TGT_NONE) && (upd_rd_target <= TGT_LEVEL32);

  // notice register
  logic         notice_valid;
  logic         notice_clk;
  logic [2:0]   notice_write_target;
  logic [8:0]   notice_write_address;
  logic [127:0] notice_write_data;
  logic         notice_bitmap_write;
  logic [6:0]   notice_bitmap_address;
  logic [63:0]  notice_bitmap_data;
  logic [2:0]   notice_read_target;
  logic [8:0]   notice_read_address;
  logic         notice_clear_last;
  logic         read_waits;
  logic         enter;

  // A read-only slot that meets a request taken at this edge stays in the
  // notice register for one more cycle, with req_ready low for that cycle.
  // A write slot never meets one, because its notice already lowered ready.
  assign read_waits = notice_valid && take;
  assign enter = notice_valid && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= read_waits || incoming_write || incoming_read;
    end
  end

  // No slot follows a read-only slot until its data has returned, so an
  // incoming slot never overwrites one that waits.
  lpm_clock_gate u_notice_clock_gate (
    .clk         (clk),
    .enable      (upd_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    notice_write_target <= upd_wr_target;
    notice_write_address <= upd_wr_addr;
    notice_write_data <= upd_wr_data;
    notice_bitmap_write <= upd_bm_we;
    notice_bitmap_address <= upd_bm_addr;
    notice_bitmap_data <= upd_bm_data;
    notice_read_target <= upd_rd_sel ? upd_rd_target : TGT_NONE;
    notice_read_address <= upd_rd_addr;
    notice_clear_last <= upd_clear_last;
  end

  // ready
  logic cleared;
  logic cleared_next;

  assign cleared_next = cleared || (enter && notice_clear_last && (notice_write_target != TGT_NONE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      cleared <= cleared_next;
      req_ready <= cleared_next && !incoming_write && !read_waits;
    end
  end

  // slot into S0
  logic clear;
  logic clear_bitmaps;

  assign clear = notice_write_target == TGT_CLEAR;
  assign clear_bitmaps = clear && !notice_write_address[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_tenant <= 1'b0;
      slot_write_level16 <= 1'b0;
      slot_write_short <= 1'b0;
      slot_write_level24 <= 1'b0;
      slot_write_level32 <= 1'b0;
      slot_bitmap_level24 <= 1'b0;
      slot_bitmap_level32 <= 1'b0;
      slot_read_tenant <= 1'b0;
      slot_read_level16 <= 1'b0;
      slot_read_level24 <= 1'b0;
      slot_read_level32 <= 1'b0;
    end else begin
      slot_write_tenant <= enter && (notice_write_target == TGT_TENANT || clear);
      slot_write_level16 <= enter && (notice_write_target == TGT_LEVEL16 || clear);
      slot_write_short <= enter && (notice_write_target == TGT_SHORT);
      slot_write_level24 <= enter && (notice_write_target == TGT_LEVEL24);
      slot_write_level32 <= enter && (notice_write_target == TGT_LEVEL32);
      slot_bitmap_level24 <= enter && ((notice_write_target == TGT_LEVEL24 && notice_bitmap_write) || clear_bitmaps);
      slot_bitmap_level32 <= enter && ((notice_write_target == TGT_LEVEL32 && notice_bitmap_write) || clear_bitmaps);
      slot_read_tenant <= enter && (notice_read_target == TGT_TENANT);
      slot_read_level16 <= enter && (notice_read_target == TGT_LEVEL16);
      slot_read_level24 <= enter && (notice_read_target == TGT_LEVEL24);
      slot_read_level32 <= enter && (notice_read_target == TGT_LEVEL32);
    end
  end

  logic slot_clk;

  lpm_clock_gate u_slot_clock_gate (
    .clk         (clk),
    .enable      (enter || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // a clear writes zeros to every row that it names
  always_ff @(posedge slot_clk) begin
    slot_write_address <= notice_write_address;
    slot_write_data <= clear ? 128'd0 : notice_write_data;
    slot_bitmap_address <= clear ? notice_write_address[6:0] : notice_bitmap_address;
    slot_bitmap_data <= clear ? 64'd0 : notice_bitmap_data;
    slot_read_address <= notice_read_address;
  end

endmodule
