// four-state reset check of lpm_top
module four_state_bench;

  timeunit 1ns;
  timeprecision 1ps;

  // The interface asks for a reset of at least four cycles of its own clock, so the outputs are
  // judged from the fourth rising edge of axi_clk in reset on, which is the seventh of clk.
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_CHECKED = 6;
  localparam int CLEAR_LIMIT = 2000;
  localparam int AFTER_CLEAR = 64;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic         c0_req_valid = 1'b1;
  logic         c0_req_ready;
  logic [7:0]   c0_req_tenant = 8'd0;
  logic         c0_req_family = 1'b0;
  logic [127:0] c0_req_addr = 128'h0A00_0001;
  logic [15:0]  c0_req_hash = 16'h1234;
  logic [7:0]   c0_req_tag = 8'h10;
  logic         c0_rsp_valid;
  logic [7:0]   c0_rsp_tag;
  logic [13:0]  c0_rsp_nexthop;
  logic [2:0]   c0_rsp_level;

  logic         c1_req_valid = 1'b1;
  logic         c1_req_ready;
  logic [7:0]   c1_req_tenant = 8'd1;
  logic         c1_req_family = 1'b1;
  logic [127:0] c1_req_addr = 128'h2001_0DB8_0005_0000_0000_0000_0000_0001;
  logic [15:0]  c1_req_hash = 16'h5678;
  logic [7:0]   c1_req_tag = 8'h21;
  logic         c1_rsp_valid;
  logic [7:0]   c1_rsp_tag;
  logic [13:0]  c1_rsp_nexthop;
  logic [2:0]   c1_rsp_level;

  logic         c2_req_valid = 1'b1;
  logic         c2_req_ready;
  logic [7:0]   c2_req_tenant = 8'd7;
  logic         c2_req_family = 1'b0;
  logic [127:0] c2_req_addr = 128'hC0A8_0101;
  logic [15:0]  c2_req_hash = 16'h0000;
  logic [7:0]   c2_req_tag = 8'h32;
  logic         c2_rsp_valid;
  logic [7:0]   c2_rsp_tag;
  logic [13:0]  c2_rsp_nexthop;
  logic [2:0]   c2_rsp_level;

  logic         c3_req_valid = 1'b1;
  logic         c3_req_ready;
  logic [7:0]   c3_req_tenant = 8'd255;
  logic         c3_req_family = 1'b0;
  logic [127:0] c3_req_addr = 128'hFFFF_FFFF;
  logic [15:0]  c3_req_hash = 16'hFFFF;
  logic [7:0]   c3_req_tag = 8'hFF;
  logic         c3_rsp_valid;
  logic [7:0]   c3_rsp_tag;
  logic [13:0]  c3_rsp_nexthop;
  logic [2:0]   c3_rsp_level;

  // A write to the read-only ID register is refused with SLVERR and changes nothing.
  logic         s_axi_awvalid = 1'b1;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 12'h008;
  logic         s_axi_wvalid = 1'b1;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'h0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b1;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 12'h000;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  lpm_top dut (.*);

  // axi_clk rises with every second rising edge of clk
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  logic [12:0] control;
  assign control = {c0_req_ready, c1_req_ready, c2_req_ready, c3_req_ready,
                    c0_rsp_valid, c1_rsp_valid, c2_rsp_valid, c3_rsp_valid,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  localparam string NAMES [13] = '{"c0_req_ready", "c1_req_ready", "c2_req_ready", "c3_req_ready",
                                   "c0_rsp_valid", "c1_rsp_valid", "c2_rsp_valid", "c3_rsp_valid",
                                   "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                   "s_axi_rvalid"};

  logic [3:0] readies;
  logic [3:0] responses_valid;
  assign readies = {c3_req_ready, c2_req_ready, c1_req_ready, c0_req_ready};
  assign responses_valid = {c3_rsp_valid, c2_rsp_valid, c1_rsp_valid, c0_rsp_valid};

  int cycle;
  int checked;
  int unknown;
  int unknown_cycles [13];
  int first_unknown [13];
  logic first_value [13];
  int clear_end;
  int ready_seen [4];
  int write_taken;
  int read_taken;
  int responses;

  initial begin
    unknown = 0;
    checked = 0;
    unknown_cycles = '{default: 0};
    clear_end = -1;
    write_taken = 0;
    read_taken = 0;
    responses = 0;
    ready_seen = '{-1, -1, -1, -1};

    for (cycle = 0; cycle < RESET_CYCLES + CLEAR_LIMIT; cycle++) begin
      @(negedge clk);

      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end

      if (cycle >= FIRST_CHECKED) begin
        checked++;
        for (int output_index = 0; output_index < 13; output_index++) begin
          if ($isunknown(control[12 - output_index])) begin
            unknown++;
            if (unknown_cycles[output_index] == 0) begin
              first_unknown[output_index] = cycle;
              first_value[output_index] = control[12 - output_index];
            end
            unknown_cycles[output_index]++;
          end
        end
      end

      // progress of the clear, by the ready of each pipe
      if (cycle > RESET_CYCLES) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
          if (readies[pipe] === 1'b1 && ready_seen[pipe] < 0) begin
            ready_seen[pipe] = cycle;
          end
        end
        if (responses_valid !== 4'b0000) begin
          responses++;
        end
      end
      if (clear_end < 0 && ready_seen[0] >= 0 && ready_seen[1] >= 0 && ready_seen[2] >= 0 && ready_seen[3] >= 0) begin
        clear_end = cycle;
      end

      // AXI4-Lite handshakes, once in each axi_clk cycle
      if (cycle > RESET_CYCLES && axi_clk === 1'b1) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          write_taken++;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          read_taken++;
        end
      end
      if (clear_end >= 0 && cycle >= clear_end + AFTER_CLEAR) begin
        break;
      end
    end

    $display("four_state: control outputs checked in %0d cycles from cycle %0d, %0d unknown values",
             checked, FIRST_CHECKED, unknown);
    for (int output_index = 0; output_index < 13; output_index++) begin
      if (unknown_cycles[output_index] != 0) begin
        $display("four_state: %s unknown in %0d cycles, first %b in cycle %0d", NAMES[output_index],
                 unknown_cycles[output_index], first_value[output_index], first_unknown[output_index]);
      end
    end
    $display("four_state: reset released in cycle %0d, pipe readies rose in cycles %0d %0d %0d %0d",
             RESET_CYCLES, ready_seen[0], ready_seen[1], ready_seen[2], ready_seen[3]);
    $display("four_state: %0d AXI4-Lite writes and %0d reads taken, %0d cycles with a lookup response",
             write_taken, read_taken, responses);
    if (clear_end < 0) begin
      $error("four_state: the table clear did not end within %0d cycles", CLEAR_LIMIT);
    end
    if (unknown != 0) begin
      $error("four_state: %0d unknown control output values", unknown);
    end
    if (clear_end >= 0 && unknown == 0) begin
      $display("four_state: clean");
    end
    $finish;
  end

endmodule
