// lpm_pipe under a fixed random workload, with its ports and row registers written to a trace every cycle
`timescale 1ns/1ps
module trace_tb;
  import lpm_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [5:0]   scan_out;
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_tenant;
  logic         req_family;
  logic [95:0]  req_addr;
  logic [15:0]  req_hash;
  logic [7:0]   req_tag;
  logic         rsp_valid;
  logic [7:0]   rsp_tag;
  logic [13:0]  rsp_nexthop;
  logic [2:0]   rsp_level;
  logic         upd_valid;
  logic [2:0]   upd_wr_target;
  logic [8:0]   upd_wr_addr;
  logic [127:0] upd_wr_data;
  logic         upd_bm_we;
  logic [6:0]   upd_bm_addr;
  logic [63:0]  upd_bm_data;
  logic [2:0]   upd_rd_target;
  logic [8:0]   upd_rd_addr;
  logic         upd_rd_sel;
  logic         upd_clear_last;
  logic         rbk_valid;
  logic [127:0] rbk_data;

  lpm_pipe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .scan_en        (scan_en),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tenant     (req_tenant),
    .req_family     (req_family),
    .req_addr       (req_addr),
    .req_hash       (req_hash),
    .req_tag        (req_tag),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_nexthop    (rsp_nexthop),
    .rsp_level      (rsp_level),
    .upd_valid      (upd_valid),
    .upd_wr_target  (upd_wr_target),
    .upd_wr_addr    (upd_wr_addr),
    .upd_wr_data    (upd_wr_data),
    .upd_bm_we      (upd_bm_we),
    .upd_bm_addr    (upd_bm_addr),
    .upd_bm_data    (upd_bm_data),
    .upd_rd_target  (upd_rd_target),
    .upd_rd_addr    (upd_rd_addr),
    .upd_rd_sel     (upd_rd_sel),
    .upd_clear_last (upd_clear_last),
    .rbk_valid      (rbk_valid),
    .rbk_data       (rbk_data)
  );

  always #0.5 clk = ~clk;

  // xorshift, so both builds see the same sequence
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // routes
  // Route r below 16 is a /16 pivot into level-24 chunk r, and the others are
  // level-16 leaves.
  localparam int PIVOTS = 16;
  localparam int ROUTES = 48;
  localparam int TENANTS = 4;
  localparam logic [7:0] TENANT_IDS [TENANTS] = '{8'h2a, 8'h07, 8'h91, 8'hc3};

  logic [31:0]  tenant_roots [TENANTS];
  int           route_tenant [ROUTES];
  logic         route_family [ROUTES];
  logic [15:0]  route_key [ROUTES];
  logic [13:0]  route_value [ROUTES];
  bit           route_live [ROUTES];
  logic [122:0] bucket_rows [256];
  int           level32_chunks_ready;

  function automatic logic [7:0] bucket_of(input int route);
    logic [15:0] key;
    logic [7:0]  tenant;
    key = route_key[route];
    tenant = TENANT_IDS[route_tenant[route]];
    return key[7:0] ^ {key[12:8], key[15:13]} ^ {tenant[2:0], tenant[7:3]} ^ {7'd0, route_family[route]};
  endfunction

  function automatic logic [40:0] way_of(input int route);
    logic [1:0] kind;
    kind = (route < PIVOTS) ? KIND_PIVOT : KIND_NEXTHOP;
    return {kind, route_family[route], TENANT_IDS[route_tenant[route]], route_key[route], route_value[route]};
  endfunction

  function automatic void make_routes();
    for (int route = 0; route < ROUTES; route++) begin
      logic [63:0] r;
      r = random64();
      route_tenant[route] = route % TENANTS;
      route_family[route] = (route % 5 == 4);
      route_key[route] = r[15:0];
      route_value[route] = (route < PIVOTS) ? 14'(route) : r[29:16];
      route_live[route] = 1'b0;
    end
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      tenant_roots[tenant] = 32'h2001_0000 | 32'(random64() & 64'hffff);
    end
  endfunction

  // A live route keeps its way. A full bucket leaves a new route out, and its
  // lookups then miss at level 16.
  function automatic logic [122:0] insert_route(input int route);
    logic [7:0]  bucket;
    logic [40:0] way;
    int          free;
    bucket = bucket_of(route);
    way = way_of(route);
    free = WAYS;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (bucket_rows[bucket][41*index+39 +: 2] == KIND_EMPTY) free = index;
    end
    for (int index = 0; index < WAYS; index++) begin
      if (route_live[route] && bucket_rows[bucket][41*index+14 +: 25] == way[38:14]) free = index;
    end
    if (free < WAYS) begin
      bucket_rows[bucket][41*free +: 41] = way;
      route_live[route] = 1'b1;
    end
    return bucket_rows[bucket];
  endfunction

  // chunk entries and bitmaps
  // Level-24 pivots name only level-32 chunks that are already filled, so no
  // lookup reads a row that was never written.
  function automatic logic [127:0] entry_row(input bit level24);
    logic [127:0] row;
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] r;
      logic [1:0]  kind;
      logic [13:0] value;
      r = random64();
      value = r[29:16];
      case (r[2:0])
        3'd0: kind = KIND_EMPTY;
        3'd5: begin
          kind = KIND_GROUP;
          value = {10'd0, r[19:16]};
        end
        3'd6, 3'd7: begin
          kind = (level24 && level32_chunks_ready > 0) ? KIND_PIVOT : KIND_NEXTHOP;
          if (kind == KIND_PIVOT) value = 14'(int'(r[39:32]) % level32_chunks_ready);
        end
        default: kind = KIND_NEXTHOP;
      endcase
      row[16*lane +: 16] = {kind, value};
    end
    return row;
  endfunction

  function automatic logic [62:0] tenant_row(input int tenant);
    logic [63:0] r;
    r = random64();
    return {1'b1, tenant_roots[tenant], r[0], r[14:1], r[15], r[29:16]};
  endfunction

  function automatic logic [43:0] short_entry(input int route);
    logic [63:0] r;
    logic [3:0]  length;
    logic [14:0] prefix;
    r = random64();
    length = r[3:0];
    prefix = route_key[route][15:1] & ~(15'h7fff >> length);
    return {route_family[route], TENANT_IDS[route_tenant[route]], prefix, length, r[4] ? KIND_GROUP : KIND_NEXTHOP, r[17:4]};
  endfunction

  // requests
  int load;

  task automatic drive_request();
    logic [63:0] r;
    int route;
    int tenant;
    r = random64();
    route = int'(r[23:16]) % ROUTES;
    tenant = route_tenant[route];
    req_valid = (int'(r[6:0]) % 100) < load;
    req_tenant = TENANT_IDS[tenant];
    req_family = route_family[route];
    req_addr = {random64(), random64()};
    if (r[9:7] == 3'd7) begin
      req_tenant = r[31:24];
    end else if (req_family) begin
      req_addr[63:32] = {route_key[route], r[63:48]};
      if (r[10]) req_addr[95:64] = tenant_roots[tenant];
    end else begin
      req_addr[31:0] = {route_key[route], r[63:48]};
    end
    req_hash = r[47:32];
    req_tag = r[55:48];
  endtask

  // update bus
  task automatic idle_bus();
    upd_valid = 1'b0;
    upd_wr_target = TGT_NONE;
    upd_wr_addr = '0;
    upd_wr_data = '0;
    upd_bm_we = 1'b0;
    upd_bm_addr = '0;
    upd_bm_data = '0;
    upd_rd_target = TGT_NONE;
    upd_rd_addr = '0;
    upd_rd_sel = 1'b0;
    upd_clear_last = 1'b0;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      idle_bus();
      drive_request();
    end
  endtask

  task automatic send_slot(input logic [2:0] write_target, input logic [8:0] write_address,
                           input logic [127:0] write_data, input logic bitmap_write,
                           input logic [6:0] bitmap_address, input logic [63:0] bitmap_data,
                           input logic [2:0] read_target, input logic [8:0] read_address,
                           input logic clear_last);
    @(posedge clk);
    #0.1;
    drive_request();
    upd_valid = 1'b1;
    upd_wr_target = write_target;
    upd_wr_addr = write_address;
    upd_wr_data = write_data;
    upd_bm_we = bitmap_write;
    upd_bm_addr = bitmap_address;
    upd_bm_data = bitmap_data;
    upd_rd_target = read_target;
    upd_rd_addr = read_address;
    upd_rd_sel = (read_target != TGT_NONE);
    upd_clear_last = clear_last;
  endtask

  // The wait after a read is fixed, so that the trace has the same length in
  // every revision. It covers the level-32 read with one cycle of waiting.
  localparam int READ_WAIT = 14;

  task automatic write_row(input logic [2:0] target, input logic [8:0] address, input logic [127:0] data,
                           input logic bitmap_write, input logic [63:0] bitmap_data);
    logic [63:0] r;
    send_slot(target, address, data, bitmap_write, address[8:2], bitmap_data, TGT_NONE, '0, 1'b0);
    r = random64();
    step(int'(r[1:0]));
  endtask

  task automatic read_row(input logic [2:0] target, input logic [8:0] address);
    send_slot(TGT_NONE, '0, '0, 1'b0, '0, '0, target, address, 1'b0);
    step(READ_WAIT);
  endtask

  task automatic write_and_read(input logic [2:0] write_target, input logic [8:0] write_address,
                                input logic [127:0] data, input logic [2:0] read_target,
                                input logic [8:0] read_address);
    send_slot(write_target, write_address, data, 1'b1, write_address[8:2], random64(), read_target,
              read_address, 1'b0);
    step(READ_WAIT);
  endtask

  task automatic clear_tables();
    for (int row = 0; row < 256; row++) begin
      send_slot(TGT_CLEAR, 9'(row), '0, 1'b0, '0, '0, TGT_NONE, '0, row == 255);
      bucket_rows[row] = '0;
    end
    for (int route = 0; route < ROUTES; route++) begin
      route_live[route] = 1'b0;
    end
  endtask

  task automatic write_route(input int route);
    logic [122:0] row;
    row = insert_route(route);
    write_row(TGT_LEVEL16, {1'b0, bucket_of(route)}, {5'd0, row}, 1'b0, '0);
  endtask

  task automatic fill_chunk(input logic [2:0] target, input int chunk);
    for (int row = 0; row < 32; row++) begin
      write_row(target, {4'(chunk), 5'(row)}, entry_row(target == TGT_LEVEL24), 1'b1, random64());
    end
  endtask

  // a random write or read of a written row, with a read riding on some writes
  task automatic mixed_slot();
    logic [63:0] r;
    logic [8:0]  row24;
    logic [8:0]  row32;
    int          route;
    r = random64();
    row24 = {r[11:8], r[16:12]};
    row32 = r[25:17];
    route = int'(r[39:32]) % ROUTES;
    case (r[5:2])
      4'd0: read_row(TGT_LEVEL24, row24);
      4'd1: read_row(TGT_LEVEL32, row32);
      4'd2: read_row(TGT_LEVEL16, {1'b0, bucket_of(route)});
      4'd3: read_row(TGT_TENANT, {1'b0, TENANT_IDS[route % TENANTS]});
      4'd4: write_and_read(TGT_LEVEL24, row24, entry_row(1'b1), TGT_LEVEL32, row32);
      4'd5: write_and_read(TGT_LEVEL32, row32, entry_row(1'b0), TGT_LEVEL24, row24);
      4'd6: write_and_read(TGT_LEVEL32, row32, entry_row(1'b0), TGT_LEVEL32, row32);
      4'd7: begin
        if (route >= PIVOTS) route_value[route] = r[53:40];
        write_route(route);
      end
      4'd8: write_row(TGT_TENANT, {1'b0, TENANT_IDS[route % TENANTS]}, {65'd0, tenant_row(route % TENANTS)}, 1'b0, '0);
      4'd9: write_row(TGT_SHORT, 9'(r[44:40]), {84'd0, short_entry(route)}, 1'b0, '0);
      4'd10: write_row(TGT_GROUP, 9'(r[43:40]), {107'd0, r[49:45] & 5'h0f, 2'd0, r[63:50]}, 1'b0, '0);
      4'd11, 4'd12: write_row(TGT_LEVEL24, row24, entry_row(1'b1), r[26], random64());
      default: write_row(TGT_LEVEL32, row32, entry_row(1'b0), r[26], random64());
    endcase
  endtask

  // cycle count and trace
  int  cycles;
  int  cycle = 0;
  int  trace;
  int  responses [8];
  bit  stimulus_done = 1'b0;
  string trace_path;

  always @(negedge clk) begin
    cycle++;
    $fdisplay(trace, "%0d rst_n=%b scan_en=%b req_ready=%b rsp=%b/%h/%h/%h rbk=%b/%h level24=%h/%h/%h level32=%h/%h/%h tenant=%h bucket=%h",
      cycle, rst_n, scan_en, req_ready, rsp_valid, rsp_tag, rsp_nexthop, rsp_level, rbk_valid, rbk_data,
      dut.u_level24.low_row, dut.u_level24.high_row, dut.u_level24.bitmap_row,
      dut.u_level32.low_row, dut.u_level32.high_row, dut.u_level32.bitmap_row,
      dut.tenant_row, dut.bucket_row);
    if (rsp_valid === 1'b1) responses[rsp_level]++;
  end

  // macro clock pins
  // Edges are counted from the end of the first reset. An edge with the chip
  // enable unknown is counted apart, because the two revisions need not agree
  // on what it does.
  localparam int MACROS = 8;
  localparam string MACRO_NAMES [MACROS] = '{"u_tenant_dir", "u_level16", "u_level24.u_entries_low",
    "u_level24.u_entries_high", "u_level24.u_bitmap", "u_level32.u_entries_low", "u_level32.u_entries_high",
    "u_level32.u_bitmap"};

  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] macro_enable;
  bit                counting = 1'b0;
  int                clock_edges [MACROS];
  int                enabled_edges [MACROS];
  int                unknown_edges [MACROS];

  assign macro_clock[0] = dut.u_tenant_dir.u_ram.clk;
  assign macro_clock[1] = dut.u_level16.u_ram.clk;
  assign macro_clock[2] = dut.u_level24.u_entries_low.u_ram.clk;
  assign macro_clock[3] = dut.u_level24.u_entries_high.u_ram.clk;
  assign macro_clock[4] = dut.u_level24.u_bitmap.u_ram.clk;
  assign macro_clock[5] = dut.u_level32.u_entries_low.u_ram.clk;
  assign macro_clock[6] = dut.u_level32.u_entries_high.u_ram.clk;
  assign macro_clock[7] = dut.u_level32.u_bitmap.u_ram.clk;

  assign macro_enable[0] = dut.u_tenant_dir.u_ram.ce_in;
  assign macro_enable[1] = dut.u_level16.u_ram.ce_in;
  assign macro_enable[2] = dut.u_level24.u_entries_low.u_ram.ce_in;
  assign macro_enable[3] = dut.u_level24.u_entries_high.u_ram.ce_in;
  assign macro_enable[4] = dut.u_level24.u_bitmap.u_ram.ce_in;
  assign macro_enable[5] = dut.u_level32.u_entries_low.u_ram.ce_in;
  assign macro_enable[6] = dut.u_level32.u_entries_high.u_ram.ce_in;
  assign macro_enable[7] = dut.u_level32.u_bitmap.u_ram.ce_in;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge macro_clock[macro]) begin
      if (counting) begin
        if (macro_clock[macro] !== 1'b1 || (macro_enable[macro] !== 1'b0 && macro_enable[macro] !== 1'b1)) begin
          unknown_edges[macro]++;
        end else begin
          clock_edges[macro]++;
          if (macro_enable[macro]) enabled_edges[macro]++;
        end
      end
    end
  end

  // workload
  initial begin
    logic [63:0] r;
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "trace_tb: no +cycles given");
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "trace_tb: cannot open %s", trace_path);
    make_routes();
    level32_chunks_ready = 0;
    load = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    idle_bus();
    drive_request();
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    counting = 1'b1;

    // table clear, with requests offered while ready is low
    load = 50;
    clear_tables();
    step(4);

    // tenant rows and short entries
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      write_row(TGT_TENANT, {1'b0, TENANT_IDS[tenant]}, {65'd0, tenant_row(tenant)}, 1'b0, '0);
    end
    for (int entry = 0; entry < 12; entry++) begin
      write_row(TGT_SHORT, 9'(entry), {84'd0, short_entry(PIVOTS + entry)}, 1'b0, '0);
    end

    // Each /16 pivot is written after its level-24 chunk, and that chunk after
    // the level-32 chunk that its pivots may name, as the update engine does.
    load = 70;
    for (int chunk = 0; chunk < PIVOTS; chunk++) begin
      fill_chunk(TGT_LEVEL32, chunk);
      level32_chunks_ready++;
      fill_chunk(TGT_LEVEL24, chunk);
      write_route(chunk);
      write_route(PIVOTS + 2 * chunk);
      write_route(PIVOTS + 2 * chunk + 1);
    end

    // mixed writes and read-backs
    load = 90;
    for (int slot = 0; slot < 300; slot++) begin
      r = random64();
      step(int'(r[3:0]));
      mixed_slot();
    end
    step(20);

    // scan enable high, then low
    scan_en = 1'b1;
    for (int slot = 0; slot < 4; slot++) mixed_slot();
    step(20);
    scan_en = 1'b0;
    step(10);

    // Reset in mid-traffic, while a slot with a read is in flight. Requests
    // are offered from the first cycle after it, and the clear follows.
    send_slot(TGT_LEVEL32, 9'h1a3, entry_row(1'b0), 1'b1, 7'h68, random64(), TGT_LEVEL24, 9'h045, 1'b0);
    step(2);
    rst_n = 1'b0;
    step(6);
    rst_n = 1'b1;
    step(5);
    clear_tables();
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      write_row(TGT_TENANT, {1'b0, TENANT_IDS[tenant]}, {65'd0, tenant_row(tenant)}, 1'b0, '0);
    end
    for (int route = 0; route < ROUTES; route += 3) begin
      write_route(route);
    end
    for (int slot = 0; slot < 60; slot++) begin
      r = random64();
      step(int'(r[3:0]));
      mixed_slot();
    end

    // pad to the cycle count
    stimulus_done = 1'b1;
    if (cycle > cycles) $fatal(1, "trace_tb: the workload took %0d cycles, over +cycles=%0d", cycle, cycles);
    while (cycle < cycles) step(1);

    $display("trace_tb: responses miss %0d default %0d short %0d level16 %0d level24 %0d level32 %0d",
      responses[0], responses[1], responses[2], responses[3], responses[4], responses[5]);
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("trace_tb: macro %s clock edges %0d chip enable %0d unknown %0d", MACRO_NAMES[macro],
        clock_edges[macro], enabled_edges[macro], unknown_edges[macro]);
    end
    $display("trace_tb: finished %0d cycles", cycle);
    $fclose(trace);
    $finish;
  end

endmodule
