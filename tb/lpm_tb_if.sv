// Signals between the lpm_top testbench and the design
interface lpm_tb_if (
  input logic clk,
  input logic axi_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  int                clk_edge;

  logic              rst_n;
  logic              axi_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [31:0]       scan_in;
  logic [31:0]       scan_out;

  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][7:0]   req_tenant;
  logic [3:0]        req_family;
  logic [3:0][127:0] req_addr;
  logic [3:0][15:0]  req_hash;
  logic [3:0][7:0]   req_tag;
  logic [3:0]        rsp_valid;
  logic [3:0][7:0]   rsp_tag;
  logic [3:0][13:0]  rsp_nexthop;
  logic [3:0][2:0]   rsp_level;

  logic [11:0]       s_axi_awaddr;
  logic              s_axi_awvalid;
  logic              s_axi_awready;
  logic [31:0]       s_axi_wdata;
  logic [3:0]        s_axi_wstrb;
  logic              s_axi_wvalid;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_bready;
  logic [11:0]       s_axi_araddr;
  logic              s_axi_arvalid;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              s_axi_rready;

  initial
    clk_edge = 0;

  always @(posedge clk)
    clk_edge <= clk_edge + 1;

endinterface
