// Command buffer of 128 rows, written on axi_clk and read on clk.
// The slave writes the rows of a command ahead of the write pointer and then
// moves the pointer past all of them at once, so the engine never sees part
// of a command. Only the core reset moves the pointers.
module lpm_cmd_buffer (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,

  // write side, axi_clk
  input  logic        row_write,
  input  logic        row_offset,
  input  logic [63:0] row_data,
  input  logic        row_commit,
  input  logic        row_commit_two,
  output logic [7:0]  free_rows,

  // read side, clk
  input  logic        cmd_pop,
  output logic [63:0] cmd_data,
  output logic [6:0]  cmd_index,
  output logic [7:0]  cmd_count
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] write_pointer_seen;
  logic [7:0] read_pointer_seen;
  logic [6:0] write_row;

  // write pointer
  // The write pointer takes the core reset, which is a clk register, as an
  // ordinary timed path. The AXI reset does not reach it, and the slave's
  // row signals come from its registers alone.
  logic [7:0] write_pointer_next;

  assign write_pointer_next = row_commit ? write_pointer + (row_commit_two ? 8'd2 : 8'd1) : write_pointer;

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  assign write_row = write_pointer[6:0] + {6'd0, row_offset};

  // Each side copies the other's pointer into a register of its own before
  // any arithmetic, so the paths between the clocks are plain register
  // copies. A copy only lags, which makes the count and the free rows
  // cautious, never optimistic. The free rows count a commit at the edge
  // that makes it, so a write offered in the cycle after a push's commit
  // is judged by the rows that the push left.
  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      read_pointer_seen <= 8'd0;
      free_rows <= 8'd128;
    end else begin
      read_pointer_seen <= read_pointer;
      free_rows <= 8'd128 - write_pointer_next + read_pointer_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer_seen <= 8'd0;
    end else begin
      write_pointer_seen <= write_pointer;
    end
  end

  // read pointer, count and index
  // Both outcomes of a pop are formed ahead and the pop only selects, since
  // it comes late from the engine.
  logic [7:0] read_pointer_next;
  logic [7:0] waiting;
  logic [7:0] waiting_after_pop;

  assign read_pointer_next = read_pointer + 8'd1;
  assign waiting = write_pointer_seen - read_pointer;
  assign waiting_after_pop = write_pointer_seen + ~read_pointer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pointer <= 8'd0;
      cmd_count <= 8'd0;
    end else begin
      read_pointer <= cmd_pop ? read_pointer_next : read_pointer;
      cmd_count <= cmd_pop ? waiting_after_pop : waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      cmd_index <= read_pointer[6:0];
    end
  end

  // storage
  lpm_regfile_128x64 u_regfile (
    .wclk  (axi_clk),
    .wen   (row_write),
    .waddr (write_row),
    .wdata (row_data),
    .rclk  (clk),
    .ren   (cmd_pop),
    .raddr (read_pointer[6:0]),
    .rdata (cmd_data)
  );

endmodule
