// stand-in for lpm_top with unknown control outputs, for the four-state check
module lpm_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         c0_req_valid,
  output logic         c0_req_ready,
  input  logic [7:0]   c0_req_tenant,
  input  logic         c0_req_family,
  input  logic [127:0] c0_req_addr,
  input  logic [15:0]  c0_req_hash,
  input  logic [7:0]   c0_req_tag,
  output logic         c0_rsp_valid,
  output logic [7:0]   c0_rsp_tag,
  output logic [13:0]  c0_rsp_nexthop,
  output logic [2:0]   c0_rsp_level,
  input  logic         c1_req_valid,
  output logic         c1_req_ready,
  input  logic [7:0]   c1_req_tenant,
  input  logic         c1_req_family,
  input  logic [127:0] c1_req_addr,
  input  logic [15:0]  c1_req_hash,
  input  logic [7:0]   c1_req_tag,
  output logic         c1_rsp_valid,
  output logic [7:0]   c1_rsp_tag,
  output logic [13:0]  c1_rsp_nexthop,
  output logic [2:0]   c1_rsp_level,
  input  logic         c2_req_valid,
  output logic         c2_req_ready,
  input  logic [7:0]   c2_req_tenant,
  input  logic         c2_req_family,
  input  logic [127:0] c2_req_addr,
  input  logic [15:0]  c2_req_hash,
  input  logic [7:0]   c2_req_tag,
  // never driven
  output wire          c2_rsp_valid,
  output logic [7:0]   c2_rsp_tag,
  output logic [13:0]  c2_rsp_nexthop,
  output logic [2:0]   c2_rsp_level,
  input  logic         c3_req_valid,
  output logic         c3_req_ready,
  input  logic [7:0]   c3_req_tenant,
  input  logic         c3_req_family,
  input  logic [127:0] c3_req_addr,
  input  logic [15:0]  c3_req_hash,
  input  logic [7:0]   c3_req_tag,
  output logic         c3_rsp_valid,
  output logic [7:0]   c3_rsp_tag,
  output logic [13:0]  c3_rsp_nexthop,
  output logic [2:0]   c3_rsp_level,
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

  logic [5:0] clear_count;
  logic       cleared;

  // a short clear, then ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 6'd0;
      cleared <= 1'b0;
    end else if (!cleared) begin
      clear_count <= clear_count + 6'd1;
      cleared <= clear_count == 6'd40;
    end
  end

  assign c0_req_ready = cleared;
  assign c1_req_ready = cleared;
  assign c2_req_ready = cleared;
  assign c3_req_ready = cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_rsp_valid <= 1'b0;
      c1_rsp_valid <= 1'b0;
      c3_rsp_valid <= 1'b0;
    end else begin
      c0_rsp_valid <= c0_req_valid && cleared;
      c1_rsp_valid <= c1_req_valid && cleared;
      c3_rsp_valid <= c3_req_valid && cleared;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= s_axi_arvalid && !s_axi_rvalid;
      s_axi_rvalid <= s_axi_arready || (s_axi_rvalid && !s_axi_rready);
    end
  end

  // no reset
  always_ff @(posedge axi_clk) begin
    s_axi_bvalid <= s_axi_bvalid || (s_axi_awvalid && s_axi_awready);
  end

  assign scan_out = '0;
  assign c0_rsp_tag = '0;
  assign c0_rsp_nexthop = '0;
  assign c0_rsp_level = '0;
  assign c1_rsp_tag = '0;
  assign c1_rsp_nexthop = '0;
  assign c1_rsp_level = '0;
  assign c2_rsp_tag = '0;
  assign c2_rsp_nexthop = '0;
  assign c2_rsp_level = '0;
  assign c3_rsp_tag = '0;
  assign c3_rsp_nexthop = '0;
  assign c3_rsp_level = '0;
  assign s_axi_bresp = '0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;

endmodule
