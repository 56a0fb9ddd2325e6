// A chunk level (level 24 or level 32) reads its two entry macros and its
// bitmap macro together. In the address cycle a lookup or a slot drives them,
// every macro output is registered at the next edge, and in the cycle after
// that the entry's lane and its 2-bit origin code are selected from the rows.
// A slot read returns the registered row of the macro that it named.
module lpm_chunk_level (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup, address cycle
  input  logic         lookup_read,
  input  logic [3:0]   lookup_chunk,
  input  logic [7:3]   lookup_index,

  // slot, address cycle
  input  logic         slot_write,
  input  logic         slot_read,
  input  logic [8:0]   slot_address,
  input  logic [127:0] slot_data,
  input  logic         slot_bitmap_write,
  input  logic [6:0]   slot_bitmap_address,
  input  logic [63:0]  slot_bitmap_data,

  // select cycle, two edges after the address cycle, with the entry index
  // bits 3 to 0 decoded one-hot and bits 4 to 0 as they are
  input  logic [15:0]  select_lane,
  input  logic [4:0]   select_code,
  output logic [1:0]   entry_kind,
  output logic [13:0]  entry_value,
  output logic [1:0]   entry_code,
  output logic         readback_valid,
  output logic [127:0] readback_row
);

  // macro controls
  logic         slot_entries;
  logic         low_enable;
  logic         high_enable;
  logic         bitmap_enable;
  logic [7:0]   entry_address;
  logic [6:0]   bitmap_address;

  assign slot_entries = slot_write || slot_read;

  assign low_enable = (lookup_read && !lookup_index[3]) || (slot_entries && !slot_address[0]);
  assign high_enable = (lookup_read && lookup_index[3]) || (slot_entries && slot_address[0]);
  assign bitmap_enable = lookup_read || slot_bitmap_write;

  assign entry_address = slot_entries ? slot_address[8:1] : {lookup_chunk, lookup_index[7:4]};
  assign bitmap_address = slot_bitmap_write ? slot_bitmap_address : {lookup_chunk, lookup_index[7:5]};

  logic [127:0] low_data;
  logic [127:0] high_data;
  logic [63:0]  bitmap_data;

  lpm_sram_256x128 u_entries_low (
    .clk   (clk),
    .ce    (low_enable),
    .we    (slot_write && !slot_address[0]),
    .addr  (entry_address),
    .wdata (slot_data),
    .rdata (low_data)
  );

  lpm_sram_256x128 u_entries_high (
    .clk   (clk),
    .ce    (high_enable),
    .we    (slot_write && slot_address[0]),
    .addr  (entry_address),
    .wdata (slot_data),
    .rdata (high_data)
  );

  lpm_sram_128x64 u_bitmap (
    .clk   (clk),
    .ce    (bitmap_enable),
    .we    (slot_bitmap_write),
    .addr  (bitmap_address),
    .wdata (slot_bitmap_data),
    .rdata (bitmap_data)
  );

  // read tracking
  logic read_q;
  logic slot_read_q;
  logic slot_read_high_q;
  logic slot_read_row_q;
  logic slot_read_row_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      slot_read_q <= 1'b0;
      slot_read_row_q <= 1'b0;
    end else begin
      read_q <= low_enable || high_enable || bitmap_enable;
      slot_read_q <= slot_read;
      slot_read_row_q <= slot_read_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_read_high_q <= slot_address[0];
    slot_read_row_high_q <= slot_read_high_q;
  end

  // row registers
  logic         row_clk;
  logic [127:0] low_row;
  logic [127:0] high_row;
  logic [63:0]  bitmap_row;

  lpm_clock_gate u_row_clock_gate (
    .clk         (clk),
    .enable      (read_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    low_row <= low_data;
    high_row <= high_data;
    bitmap_row <= bitmap_data;
  end

  // lane and code select
  logic [15:0] entry;

  always_comb begin
    entry = 16'd0;
    for (int lane = 0; lane < 8; lane++) begin
      entry = entry | ({16{select_lane[lane]}} & low_row[16*lane +: 16]);
      entry = entry | ({16{select_lane[lane+8]}} & high_row[16*lane +: 16]);
    end
  end

  assign entry_kind = entry[15:14];
  assign entry_value = entry[13:0];
  assign entry_code = bitmap_row[2*select_code +: 2];

  // read-back
  assign readback_valid = slot_read_row_q;
  assign readback_row = slot_read_row_high_q ? high_row : low_row;

endmodule
