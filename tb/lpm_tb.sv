// Top-level testbench of lpm_top
module lpm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lpm_bench_pkg::*;

  // Two-state clocks start at 0, so that no simulator sees a falling edge at time 0.
  bit       clk;
  bit       axi_clk;
  real      period_ns;
  lpm_bench bench;

  // Design ports are copied to and from the bus instead of being connected to it,
  // because with Verilator 5.046 writes made through a virtual interface do not
  // reach logic inside the design, and outputs that drive the interface keep the
  // scheduler from settling. Inputs are copied a quarter period after the bench
  // drives them.
  logic              rst_n;
  logic              axi_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [31:0]       scan_in;
  logic [3:0]        req_valid;
  logic [3:0][7:0]   req_tenant;
  logic [3:0]        req_family;
  logic [3:0][127:0] req_addr;
  logic [3:0][15:0]  req_hash;
  logic [3:0][7:0]   req_tag;
  logic [11:0]       s_axi_awaddr;
  logic              s_axi_awvalid;
  logic [31:0]       s_axi_wdata;
  logic [3:0]        s_axi_wstrb;
  logic              s_axi_wvalid;
  logic              s_axi_bready;
  logic [11:0]       s_axi_araddr;
  logic              s_axi_arvalid;
  logic              s_axi_rready;

  // outputs, copied into the bus once they have settled
  wire  [31:0]       scan_out;
  wire  [3:0]        req_ready;
  wire  [3:0]        rsp_valid;
  wire  [3:0][7:0]   rsp_tag;
  wire  [3:0][13:0]  rsp_nexthop;
  wire  [3:0][2:0]   rsp_level;
  wire               s_axi_awready;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;

  lpm_tb_if bus (
    .clk     (clk),
    .axi_clk (axi_clk)
  );

  lpm_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .c0_req_valid   (req_valid[0]),
    .c0_req_ready   (req_ready[0]),
    .c0_req_tenant  (req_tenant[0]),
    .c0_req_family  (req_family[0]),
    .c0_req_addr    (req_addr[0]),
    .c0_req_hash    (req_hash[0]),
    .c0_req_tag     (req_tag[0]),
    .c0_rsp_valid   (rsp_valid[0]),
    .c0_rsp_tag     (rsp_tag[0]),
    .c0_rsp_nexthop (rsp_nexthop[0]),
    .c0_rsp_level   (rsp_level[0]),
    .c1_req_valid   (req_valid[1]),
    .c1_req_ready   (req_ready[1]),
    .c1_req_tenant  (req_tenant[1]),
    .c1_req_family  (req_family[1]),
    .c1_req_addr    (req_addr[1]),
    .c1_req_hash    (req_hash[1]),
    .c1_req_tag     (req_tag[1]),
    .c1_rsp_valid   (rsp_valid[1]),
    .c1_rsp_tag     (rsp_tag[1]),
    .c1_rsp_nexthop (rsp_nexthop[1]),
    .c1_rsp_level   (rsp_level[1]),
    .c2_req_valid   (req_valid[2]),
    .c2_req_ready   (req_ready[2]),
    .c2_req_tenant  (req_tenant[2]),
    .c2_req_family  (req_family[2]),
    .c2_req_addr    (req_addr[2]),
    .c2_req_hash    (req_hash[2]),
    .c2_req_tag     (req_tag[2]),
    .c2_rsp_valid   (rsp_valid[2]),
    .c2_rsp_tag     (rsp_tag[2]),
    .c2_rsp_nexthop (rsp_nexthop[2]),
    .c2_rsp_level   (rsp_level[2]),
    .c3_req_valid   (req_valid[3]),
    .c3_req_ready   (req_ready[3]),
    .c3_req_tenant  (req_tenant[3]),
    .c3_req_family  (req_family[3]),
    .c3_req_addr    (req_addr[3]),
    .c3_req_hash    (req_hash[3]),
    .c3_req_tag     (req_tag[3]),
    .c3_rsp_valid   (rsp_valid[3]),
    .c3_rsp_tag     (rsp_tag[3]),
    .c3_rsp_nexthop (rsp_nexthop[3]),
    .c3_rsp_level   (rsp_level[3]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // axi_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n = bus.rst_n;
    axi_rst_n = bus.axi_rst_n;
    test_mode = bus.test_mode;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
    req_valid = bus.req_valid;
    req_tenant = bus.req_tenant;
    req_family = bus.req_family;
    req_addr = bus.req_addr;
    req_hash = bus.req_hash;
    req_tag = bus.req_tag;
    s_axi_awaddr = bus.s_axi_awaddr;
    s_axi_awvalid = bus.s_axi_awvalid;
    s_axi_wdata = bus.s_axi_wdata;
    s_axi_wstrb = bus.s_axi_wstrb;
    s_axi_wvalid = bus.s_axi_wvalid;
    s_axi_bready = bus.s_axi_bready;
    s_axi_araddr = bus.s_axi_araddr;
    s_axi_arvalid = bus.s_axi_arvalid;
    s_axi_rready = bus.s_axi_rready;
  end

  always @(posedge clk) begin
    #(period_ns / 4.0);
    bus.scan_out = scan_out;
    bus.req_ready = req_ready;
    bus.rsp_valid = rsp_valid;
    bus.rsp_tag = rsp_tag;
    bus.rsp_nexthop = rsp_nexthop;
    bus.rsp_level = rsp_level;
    bus.s_axi_awready = s_axi_awready;
    bus.s_axi_wready = s_axi_wready;
    bus.s_axi_bresp = s_axi_bresp;
    bus.s_axi_bvalid = s_axi_bvalid;
    bus.s_axi_arready = s_axi_arready;
    bus.s_axi_rdata = s_axi_rdata;
    bus.s_axi_rresp = s_axi_rresp;
    bus.s_axi_rvalid = s_axi_rvalid;
  end

  // outputs are judged and inputs driven at the falling edge of clk
  always @(negedge clk)
    if (bench != null)
      bench.falling_edge();

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
