// AXI4-Lite slave with the status, error, ID and command holding registers.
// Every ready and valid is registered, so a write or read is first seen,
// decoded and checked, and its ready rises in the next axi_clk cycle. A write
// ready is high for one cycle, and one register, write_taken_q, takes the
// write at that edge; the response valid, the holding registers and a push's
// rows and commit all follow from it, so a write is recorded whole or not at
// all. A two-word push writes word 0 one cycle before its ready rises.
module lpm_axi_slave
  import lpm_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_rst_pin_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // write address, data and response
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read address and data
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // engine status, clk domain
  input  logic        engine_busy,
  input  logic        engine_clearing,
  input  logic [15:0] err_count,
  input  logic        err_valid,
  input  logic [6:0]  err_index,
  input  logic [2:0]  err_cause,

  // command buffer, write side
  input  logic [7:0]  free_rows,
  output logic        row_write,
  output logic        row_offset,
  output logic [63:0] row_data,
  output logic        row_commit,
  output logic        row_commit_two
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ROW0,
    WRITE_READY
  } write_state_t;

  write_state_t write_state;
  logic        write_ready_q;
  logic        write_taken_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        read_ready_q;
  logic        rvalid_q;
  logic        rresp_error_q;
  logic [31:0] rdata_q;

  logic        write_error_q;
  logic        push_one_q;
  logic        push_two_q;
  logic [1:0]  write_register_q;
  logic [31:0] wdata_q;
  logic        read_error_q;
  logic [2:0]  read_select_q;

  logic [31:0] cmd0_lo;
  logic [31:0] cmd0_hi;
  logic [31:0] cmd1_lo;
  logic [31:0] cmd1_hi;

  // core state seen from the AXI side
  logic core_in_reset;
  logic core_clearing;

  assign core_in_reset = ~core_rst_n;
  assign core_clearing = core_in_reset | engine_clearing;

  // handshakes
  // The ready outputs are masked by the synchronized reset, so that they
  // fall in the first cycle of an AXI reset, one edge before the registers
  // behind them are cleared. The response valids are masked by the pin as
  // well, so that they are low from the pin's fall on.
  logic response_waiting;

  assign response_waiting = write_taken_q | bvalid_q;

  assign s_axi_awready = write_ready_q & axi_rst_n;
  assign s_axi_wready = write_ready_q & axi_rst_n;
  assign s_axi_bvalid = response_waiting & axi_rst_n & axi_rst_pin_n;
  assign s_axi_bresp = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_arready = read_ready_q & axi_rst_n;
  assign s_axi_rvalid = rvalid_q & axi_rst_n & axi_rst_pin_n;
  assign s_axi_rresp = rresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata = rdata_q;

  logic read_handshake;

  assign read_handshake = s_axi_arready & s_axi_arvalid;

  // The master may drop its valids at any time with an asynchronous AXI
  // reset, so they may fall inside the setup window of the edge at which the
  // write ready is high. They therefore reach one register at that edge,
  // write_taken_q, and nothing that records the write samples them: the
  // ready falls after its one cycle whatever the valids do, and the response,
  // the holding registers and a push's rows and commit all follow from
  // write_taken_q. Outside a reset a valid stays high until its handshake, so
  // the ready's one cycle always takes the write.
  //
  // A core reset can start while the ready is already high, because the
  // ready is registered and the core reset arrives on clk. Such a write
  // changes nothing and answers SLVERR; the answer is judged at the edge at
  // which the write is taken, from registers alone.
  logic write_refused;
  logic write_accept;

  assign write_refused = write_error_q | core_clearing;
  assign write_accept = write_taken_q & ~bresp_error_q;

  // write decode
  logic write_start;
  logic to_cmd0_hi;
  logic to_cmd1_hi;
  logic to_holding;
  logic new_word0_two;
  logic held_word0_two;
  logic wants_one;
  logic wants_two;
  logic rows_short;
  logic write_error;

  assign write_start = (write_state == WRITE_IDLE) & s_axi_awvalid & s_axi_wvalid & ~response_waiting & ~core_clearing;

  assign to_cmd0_hi = s_axi_awaddr == REG_CMD0_HI;
  assign to_cmd1_hi = s_axi_awaddr == REG_CMD1_HI;
  assign to_holding = (s_axi_awaddr == REG_CMD0_LO) | to_cmd0_hi | (s_axi_awaddr == REG_CMD1_LO) | to_cmd1_hi;

  assign new_word0_two = (s_axi_wdata[31:29] == OP_ROUTE_DELETE) | (s_axi_wdata[31:29] == OP_TENANT_SET);
  assign held_word0_two = (cmd0_hi[31:29] == OP_ROUTE_DELETE) | (cmd0_hi[31:29] == OP_TENANT_SET);

  assign wants_one = to_cmd0_hi & ~new_word0_two;
  assign wants_two = to_cmd1_hi & held_word0_two;
  assign rows_short = (wants_one & (free_rows == 8'd0)) | (wants_two & (free_rows < 8'd2));

  assign write_error = (s_axi_wstrb != 4'hF) | ~to_holding | (to_cmd1_hi & ~held_word0_two) | rows_short;

  // write sequence
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_state <= WRITE_IDLE;
      write_ready_q <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_start) begin
            if (wants_two & ~write_error) begin
              write_state <= WRITE_ROW0;
            end else begin
              write_state <= WRITE_READY;
              write_ready_q <= 1'b1;
            end
          end
        end
        WRITE_ROW0: begin
          if (core_clearing) begin
            write_state <= WRITE_IDLE;
          end else begin
            write_state <= WRITE_READY;
            write_ready_q <= 1'b1;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
          write_ready_q <= 1'b0;
        end
      endcase
    end
  end

  // the one register that takes the write handshake
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_taken_q <= 1'b0;
    end else begin
      write_taken_q <= write_ready_q & s_axi_awvalid & s_axi_wvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_error_q <= 1'b0;
      push_one_q <= 1'b0;
      push_two_q <= 1'b0;
      write_register_q <= 2'd0;
    end else if (write_start) begin
      write_error_q <= write_error;
      push_one_q <= wants_one & ~write_error;
      push_two_q <= wants_two & ~write_error;
      write_register_q <= s_axi_awaddr[3:2];
    end
  end

  // write response
  // The response valid is write_taken_q in the cycle after the handshake and
  // bvalid_q from then on until s_axi_bready. The response itself is loaded
  // at the handshake edge from registers, whether or not the write is taken.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
    end else begin
      bvalid_q <= response_waiting & ~s_axi_bready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bresp_error_q <= 1'b0;
    end else if (write_ready_q) begin
      bresp_error_q <= write_refused;
    end
  end

  // write data register
  logic wdata_clk;

  lpm_clock_gate u_wdata_gate (
    .clk         (axi_clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= s_axi_wdata;
  end

  // holding registers
  // Either reset clears them, so a command written in part before a reset
  // can never be completed by writes after it.
  logic       holding_clear;
  logic       holding_load;
  logic [3:0] holding_enable;
  logic [3:0] holding_clk;

  assign holding_clear = ~axi_rst_n | core_in_reset;
  assign holding_load = write_accept;

  for (genvar i = 0; i < 4; i++) begin : gen_holding_gate
    assign holding_enable[i] = holding_clear | (holding_load & (write_register_q == 2'(i)));

    lpm_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (holding_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (holding_clk[i])
    );
  end

  always_ff @(posedge holding_clk[0]) begin
    cmd0_lo <= holding_clear ? 32'd0 : wdata_q;
  end

  always_ff @(posedge holding_clk[1]) begin
    cmd0_hi <= holding_clear ? 32'd0 : wdata_q;
  end

  always_ff @(posedge holding_clk[2]) begin
    cmd1_lo <= holding_clear ? 32'd0 : wdata_q;
  end

  always_ff @(posedge holding_clk[3]) begin
    cmd1_hi <= holding_clear ? 32'd0 : wdata_q;
  end

  // rows to the command buffer
  // Word 0 of a two-word command goes in while the ready is still low, and
  // the last row and the commit go in the cycle after the handshake.
  logic pushing;

  assign pushing = write_accept & (push_one_q | push_two_q);

  assign row_write = pushing | (write_state == WRITE_ROW0);
  assign row_offset = push_two_q & write_taken_q;
  assign row_commit = pushing;
  assign row_commit_two = push_two_q;

  always_comb begin
    if (write_state == WRITE_ROW0) begin
      row_data = {cmd0_hi, cmd0_lo};
    end else if (push_two_q) begin
      row_data = {wdata_q, cmd1_lo};
    end else begin
      row_data = {wdata_q, cmd0_lo};
    end
  end

  // read decode
  logic read_start;
  logic read_mapped;

  assign read_start = s_axi_arvalid & ~read_ready_q & ~rvalid_q;

  assign read_mapped = (s_axi_araddr == REG_STATUS) | (s_axi_araddr == REG_ERROR) | (s_axi_araddr == REG_ID)
                     | (s_axi_araddr == REG_CMD0_LO) | (s_axi_araddr == REG_CMD0_HI)
                     | (s_axi_araddr == REG_CMD1_LO) | (s_axi_araddr == REG_CMD1_HI);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready_q <= 1'b0;
      read_select_q <= 3'd0;
      read_error_q <= 1'b0;
    end else if (read_start) begin
      read_ready_q <= 1'b1;
      read_select_q <= s_axi_araddr[4:2];
      read_error_q <= ~read_mapped;
    end else if (read_handshake) begin
      read_ready_q <= 1'b0;
    end
  end

  // read data
  logic [31:0] status_word;
  logic [31:0] error_word;
  logic [31:0] read_word;

  // STATUS.busy covers every state that the interface counts as busy, each
  // from the register that shows it first on the AXI side: rows counted out
  // of the free rows (a push is counted there at its commit edge, two clk
  // edges before the engine's own count sees it), a core reset or the clear
  // (the synchronized core reset is seen here before the engine's registers
  // change), and the engine's waiting or executing command.
  logic status_busy;

  assign status_busy = engine_busy | core_clearing | (free_rows != 8'd128);
  assign status_word = {22'd0, core_clearing, status_busy, free_rows};
  assign error_word = {5'd0, err_cause, err_valid, err_index, err_count};

  always_comb begin
    case (read_select_q)
      3'd0: read_word = status_word;
      3'd1: read_word = error_word;
      3'd2: read_word = DESIGN_ID;
      3'd4: read_word = cmd0_lo;
      3'd5: read_word = cmd0_hi;
      3'd6: read_word = cmd1_lo;
      3'd7: read_word = cmd1_hi;
      default: read_word = 32'd0;
    endcase
  end

  logic read_clk;
  logic read_load;

  assign read_load = read_handshake | ~axi_rst_n;

  lpm_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!axi_rst_n) begin
      rdata_q <= 32'd0;
      rresp_error_q <= 1'b0;
    end else begin
      rdata_q <= read_error_q ? 32'd0 : read_word;
      rresp_error_q <= read_error_q;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (read_handshake) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
