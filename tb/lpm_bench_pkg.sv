// Stimulus, checks and tests of the lpm_top testbench
package lpm_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lpm_tb_pkg::*;

  class lpm_bench;

    virtual lpm_tb_if vif;

    localparam int LATENCY = 8;
    localparam int LATE_LIMIT = LATENCY + 4;
    localparam int CLEAR_SLOTS = 256;
    localparam int CLEAR_LIMIT = 320;

    // Core reset timing, in edges after the first one that samples rst_n low. The
    // logic is reset RESET_ACTS edges after it, so a response due by then is still
    // delivered, and the data outputs may show a dropped one at the edge after.
    // Pipe N's ready is first high READY_AFTER_RESET + N edges after the first one
    // that samples rst_n high.
    localparam int RESET_ACTS = 2;
    localparam int DROPPED_SHOWN = 3;
    localparam int READY_AFTER_RESET = 261;
    localparam int AXI_WAIT_LIMIT = 2000;
    localparam int ERROR_LIMIT = 25;

    // Under full load the reads go to the pipes in turn, but a read that rides
    // on a write slot takes a turn too and costs no lookup. A cluster can then
    // lose one read slot more than its even share, plus a quarter of the riding
    // reads. The updates run has seven of those (counted at the engine),
    // so it allows three lookups.
    localparam int SHARE_MARGIN = 3;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [11:0] STATUS = 12'h000;
    localparam logic [11:0] ERROR = 12'h004;
    localparam logic [11:0] ID = 12'h008;
    localparam logic [11:0] CMD0_LO = 12'h010;
    localparam logic [11:0] CMD0_HI = 12'h014;
    localparam logic [11:0] CMD1_LO = 12'h018;
    localparam logic [11:0] CMD1_HI = 12'h01C;
    localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

    localparam string VECTOR_FILE = "tests/cases/model_vectors.hex";
    localparam int VECTOR_RECORDS = 4096;

    typedef struct packed {
      logic [7:0]   tenant;
      logic         family;
      logic [127:0] address;
      logic         expect_valid;
      result_t      expected;
    } lookup_t;

    typedef struct packed {
      logic [7:0]    tag;
      int            accepted;
      logic [7:0]    tenant;
      logic          family;
      logic [127:0]  address;
      logic          directed;
      logic          expect_valid;
      result_t       expected;
      logic          outside;
      int            last;
      int            segments;
      segment_list_t list;
    } request_t;

    // bench state
    lpm_model     model;
    string        test_name;
    int           seed;
    int           errors;
    bit           running;
    bit           finished;
    bit           monitor_on;
    bit           axi_monitor_on;
    int           watchdog_edges;
    logic [31:0]  rng_test;
    logic [31:0]  rng_pipe [4];
    logic [31:0]  rng_write;
    logic [31:0]  rng_read;
    event         stepped;

    // core and AXI reset tracking, in clk edges
    bit           core_pin_low;
    int           core_fall_edge;
    int           core_rise_edge;
    bit           clearing [4];
    int           ready_rise [4];
    int           first_taken [4];
    int           quiet_edge;
    bit           axi_pin_low;
    int           axi_fall_edge;

    // lookup traffic
    request_t     in_flight [4][$];
    lookup_t      directed [4][$];
    int           directed_open [4];
    bit           offer_held [4];
    bit           offer_directed [4];
    lookup_t      offer [4];
    logic [7:0]   next_tag [4];
    bit           traffic [4];
    int           idle_percent [4];
    int           miss_percent;
    int           outside_percent;
    route_t       focus [$];
    int           floor_state [4];

    // statistics
    longint       taken [4];
    longint       lost [4];
    longint       unoffered [4];
    bit           counting_lost;
    int           max_latency;
    int           seen_level [4][2][8];
    int           seen_outside [4][8];
    bit           window_open;
    longint       window_taken;
    int           window_cycles;

    // AXI master and monitor state
    logic [31:0]  holding [4];
    bit           holding_known [4];
    bit           holding_racy;
    int           writes_open;
    int           reads_open;
    logic         b_waiting;
    logic [1:0]   b_last;
    logic         r_waiting;
    logic [33:0]  r_last;
    logic [1:0]   b_shown;
    logic [33:0]  r_shown;
    int           last_write_edge;
    int           read_issue_edge;
    int           read_done_edge;
    int           full_refusals;

    // random commands
    logic [7:0]   space_tenants [$];
    logic [15:0]  space_groups [$];
    logic [31:0]  space_roots [$];
    int           space_v6_percent;

    logic [159:0] vectors [VECTOR_RECORDS];

    // errors and the end of a run

    function void bench_error(string message);
      if (finished)
        return;
      errors++;
      $display("BENCH ERROR at %0.1f ns (clk edge %0d): %s", $realtime, vif.clk_edge + 1, message);
      if (errors >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $error("bench failed in test %s", test_name);
        finished = 1'b1;
        running = 1'b0;
        $finish;
      end
    endfunction

    function string result_text(result_t result);
      return $sformatf("level %0d next hop %0d", result.level, result.nexthop);
    endfunction

    function string request_text(int pipe, logic [7:0] tenant, logic family, logic [127:0] address);
      if (family)
        return $sformatf("pipe %0d tenant %0d IPv6 %h:%h", pipe, tenant, address[127:96], address[95:64]);
      return $sformatf("pipe %0d tenant %0d IPv4 %0d.%0d.%0d.%0d", pipe, tenant, address[31:24],
                       address[23:16], address[15:8], address[7:0]);
    endfunction

    // Random numbers, one generator per process so that runs repeat in any simulator.
    // The language leaves the order of the operands of a concatenation and of a call's
    // arguments open, and Verilator evaluates both arms of a ?: whose arms call
    // functions. So a statement draws at most one number, and never in an arm of ?:.

    function logic [31:0] xorshift(logic [31:0] state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function logic [31:0] random_test();
      rng_test = xorshift(rng_test);
      return rng_test;
    endfunction

    function int below(int limit);
      return int'(random_test() % 32'(limit));
    endfunction

    function logic [31:0] random_pipe(int pipe);
      rng_pipe[pipe] = xorshift(rng_pipe[pipe]);
      return rng_pipe[pipe];
    endfunction

    // idle AW, W and AR payloads, apart from the test's own numbers because
    // the number of idle cycles depends on the design
    function logic [31:0] random_write();
      rng_write = xorshift(rng_write);
      return rng_write;
    endfunction

    function logic [31:0] random_read();
      rng_read = xorshift(rng_read);
      return rng_read;
    endfunction

    function logic [127:0] random_words(int pipe);
      logic [127:0] words;
      for (int w = 3; w >= 0; w--)
        if (pipe < 0)
          words[32*w +: 32] = random_test();
        else
          words[32*w +: 32] = random_pipe(pipe);
      return words;
    endfunction

    function logic [127:0] v4(logic [31:0] key);
      logic [127:0] address;
      address = random_words(-1);
      address[31:0] = key;
      return address;
    endfunction

    function logic [127:0] v6(logic [31:0] root, logic [31:0] key);
      logic [127:0] address;
      address = random_words(-1);
      address[127:64] = {root, key};
      return address;
    endfunction

    function logic [127:0] random_address(logic family, logic [31:0] root, logic [31:0] key);
      if (family)
        return v6(root, key);
      return v4(key);
    endfunction

    // lookup pipes, judged at the falling edge before each sampling edge

    // Tasks wait for the pipes' step rather than for the clock edge itself, so that
    // the step always sees what a task did at the edge before and never what it does
    // at this one. The order of processes woken by one edge is left open.
    task next_edge();
      @(stepped);
    endtask

    function void falling_edge();
      step_pipes();
      -> stepped;
    endfunction

    function void step_pipes();
      if (running) begin
        if (vif.clk_edge >= watchdog_edges) begin
          $display("BENCH ERROR: watchdog expired at clk edge %0d in test %s", vif.clk_edge, test_name);
          $display("BENCH FAIL");
          $error("bench failed in test %s", test_name);
          finished = 1'b1;
          running = 1'b0;
          $finish;
        end
        if (window_open)
          window_cycles++;
        for (int p = 0; p < 4; p++)
          pipe_step(p);
        if (vif.axi_clk === 1'b0)
          axi_monitor_step();
      end
    endfunction

    function void pipe_step(int pipe);
      int edge_now;
      edge_now = vif.clk_edge + 1;
      if (monitor_on) begin
        check_response(pipe, edge_now);
        check_ready(pipe, edge_now);
      end
      if (!offer_held[pipe])
        choose_offer(pipe);
      drive_request(pipe);
      if (vif.req_valid[pipe]) begin
        if (vif.req_ready[pipe] === 1'b1) begin
          if (monitor_on)
            take(pipe, edge_now);
          offer_held[pipe] = 1'b0;
        end else if (monitor_on && counting_lost) begin
          lost[pipe]++;
        end
      end else if (monitor_on && counting_lost) begin
        unoffered[pipe]++;
      end
    endfunction

    function lookup_t random_lookup(int pipe);
      lookup_t     lookup;
      route_t      route;
      logic [31:0] key;
      logic [31:0] low;
      int          count;
      lookup = '0;
      count = (focus.size() > 0) ? focus.size() : model.route_list.size();
      if (count > 0 && int'(random_pipe(pipe) % 100) >= miss_percent) begin
        if (focus.size() > 0)
          route = focus[random_pipe(pipe) % count];
        else
          route = model.route_list[random_pipe(pipe) % count];
        low = random_pipe(pipe);
        if (random_pipe(pipe) % 4 == 0)
          low = low & 32'h0000_00FF;
        key = route.key | (low & ~prefix_mask(int'(route.length)));
        lookup.tenant = route.tenant;
        lookup.family = route.family;
        lookup.address = random_words(pipe);
        if (route.family) begin
          lookup.address[127:64] = {model.tenants[route.tenant].root, key};
          if (int'(random_pipe(pipe) % 100) < outside_percent)
            lookup.address[127:96] = random_pipe(pipe);
        end else begin
          lookup.address[31:0] = key;
        end
      end else begin
        if (space_tenants.size() > 0 && random_pipe(pipe) % 2 == 0)
          lookup.tenant = space_tenants[random_pipe(pipe) % space_tenants.size()];
        else
          lookup.tenant = 8'(random_pipe(pipe));
        lookup.family = random_pipe(pipe) % 2 == 0;
        lookup.address = random_words(pipe);
        if (lookup.family && random_pipe(pipe) % 2 == 0)
          lookup.address[127:96] = model.tenants[lookup.tenant].root;
      end
      return lookup;
    endfunction

    function void choose_offer(int pipe);
      offer_directed[pipe] = 1'b0;
      if (directed[pipe].size() > 0) begin
        offer[pipe] = directed[pipe].pop_front();
        offer_directed[pipe] = 1'b1;
        offer_held[pipe] = 1'b1;
      end else if (traffic[pipe] && int'(random_pipe(pipe) % 100) >= idle_percent[pipe]) begin
        offer[pipe] = random_lookup(pipe);
        offer_held[pipe] = 1'b1;
      end
      if (offer_held[pipe])
        next_tag[pipe] = next_tag[pipe] + 8'd1;
    endfunction

    function void drive_request(int pipe);
      vif.req_valid[pipe] = offer_held[pipe];
      vif.req_hash[pipe] = 16'(random_pipe(pipe));
      if (offer_held[pipe]) begin
        vif.req_tenant[pipe] = offer[pipe].tenant;
        vif.req_family[pipe] = offer[pipe].family;
        vif.req_addr[pipe] = offer[pipe].address;
        vif.req_tag[pipe] = next_tag[pipe];
      end else begin
        vif.req_tenant[pipe] = 8'(random_pipe(pipe));
        vif.req_family[pipe] = random_pipe(pipe) % 2 == 0;
        vif.req_addr[pipe] = random_words(pipe);
        vif.req_tag[pipe] = 8'(random_pipe(pipe));
      end
    endfunction

    function void take(int pipe, int edge_now);
      request_t request;
      tenant_t  row;
      request = '0;
      request.tag = vif.req_tag[pipe];
      request.accepted = edge_now;
      request.tenant = vif.req_tenant[pipe];
      request.family = vif.req_family[pipe];
      request.address = vif.req_addr[pipe];
      request.directed = offer_directed[pipe];
      request.expect_valid = offer_directed[pipe] && offer[pipe].expect_valid;
      request.expected = offer[pipe].expected;
      if (clearing[pipe]) begin
        if (request.directed)
          directed_open[pipe]--;
        return;
      end
      if (first_taken[pipe] == 0)
        first_taken[pipe] = edge_now;
      row = model.tenants[request.tenant];
      request.outside = request.family && !(row.root_valid && row.root == request.address[127:96]);
      request.last = model.last_state();
      request.segments = model.evaluate(request.tenant, request.family, request.address, request.list);
      if (request.segments == 0)
        bench_error($sformatf("more pending commands touch one lookup than the bench can follow (%s)",
                              request_text(pipe, request.tenant, request.family, request.address)));
      in_flight[pipe].push_back(request);
      taken[pipe]++;
      if (window_open)
        window_taken++;
    endfunction

    function void check_response(int pipe, int edge_now);
      request_t request;
      result_t  got;
      int       latency;
      if (vif.rsp_valid[pipe] !== 1'b0 && vif.rsp_valid[pipe] !== 1'b1) begin
        bench_error($sformatf("pipe %0d rsp_valid is unknown", pipe));
        return;
      end
      while (in_flight[pipe].size() > 0 && edge_now - in_flight[pipe][0].accepted > LATE_LIMIT) begin
        request = in_flight[pipe].pop_front();
        bench_error($sformatf("no response for tag %0d taken at edge %0d (%s)", request.tag, request.accepted,
                              request_text(pipe, request.tenant, request.family, request.address)));
        if (request.directed)
          directed_open[pipe]--;
      end
      if (vif.rsp_valid[pipe] !== 1'b1) begin
        if ({vif.rsp_tag[pipe], vif.rsp_nexthop[pipe], vif.rsp_level[pipe]} !== '0 &&
            edge_now != core_fall_edge + DROPPED_SHOWN)
          bench_error($sformatf("pipe %0d rsp_valid low with tag %h, next hop %h, level %h",
                                pipe, vif.rsp_tag[pipe], vif.rsp_nexthop[pipe], vif.rsp_level[pipe]));
        return;
      end
      if (in_flight[pipe].size() == 0) begin
        bench_error($sformatf("pipe %0d response with tag %0d but no request in flight", pipe, vif.rsp_tag[pipe]));
        return;
      end
      request = in_flight[pipe].pop_front();
      if (request.directed)
        directed_open[pipe]--;
      latency = edge_now - request.accepted;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != LATENCY)
        bench_error($sformatf("pipe %0d response after %0d cycles, expected %0d (request taken at edge %0d)",
                              pipe, latency, LATENCY, request.accepted));
      if (vif.rsp_tag[pipe] !== request.tag)
        bench_error($sformatf("pipe %0d response tag %0d, expected %0d", pipe, vif.rsp_tag[pipe], request.tag));
      got = {vif.rsp_level[pipe], vif.rsp_nexthop[pipe]};
      judge(pipe, request, got);
    endfunction

    // the result must match a table state between the last completed command and
    // the last pushed one, and no state older than this pipe has already shown
    function void judge(int pipe, request_t request, result_t got);
      int    lowest;
      bit    stale;
      string expected;
      lowest = -1;
      stale = 1'b0;
      expected = "";
      if ($isunknown(got)) begin
        bench_error($sformatf("unknown response (%s)", request_text(pipe, request.tenant, request.family,
                                                                     request.address)));
        return;
      end
      for (int s = 0; s < request.segments; s++) begin
        int first;
        int last;
        first = request.list[s].first;
        last = (s + 1 < request.segments) ? request.list[s+1].first - 1 : request.last;
        expected = {expected, (s > 0) ? " or " : "", result_text(request.list[s].result)};
        if (request.list[s].result == got) begin
          if (last < floor_state[pipe]) begin
            stale = 1'b1;
          end else begin
            int candidate;
            candidate = (first > floor_state[pipe]) ? first : floor_state[pipe];
            if (lowest < 0 || candidate < lowest)
              lowest = candidate;
          end
        end
      end
      if (request.segments > 0 && lowest < 0)
        bench_error($sformatf("%s taken at edge %0d: got %s, expected %s%s",
                              request_text(pipe, request.tenant, request.family, request.address),
                              request.accepted, result_text(got), expected,
                              stale ? $sformatf(" (it matches only table states up to %0d, older than state %0d that this pipe already showed)",
                                                request.last, floor_state[pipe]) : ""));
      if (lowest - 1 > floor_state[pipe])
        floor_state[pipe] = lowest - 1;
      if (request.expect_valid && got != request.expected)
        bench_error($sformatf("%s: got %s, the case expects %s",
                              request_text(pipe, request.tenant, request.family, request.address),
                              result_text(got), result_text(request.expected)));
      if (request.outside)
        seen_outside[pipe][got.level]++;
      else
        seen_level[pipe][request.family][got.level]++;
    endfunction

    function void check_ready(int pipe, int edge_now);
      if (vif.req_ready[pipe] !== 1'b0 && vif.req_ready[pipe] !== 1'b1) begin
        bench_error($sformatf("pipe %0d req_ready is unknown", pipe));
        return;
      end
      if (clearing[pipe]) begin
        if (core_pin_low) begin
          if (edge_now > core_fall_edge + RESET_ACTS && vif.req_ready[pipe] === 1'b1)
            bench_error($sformatf("pipe %0d ready high during the core reset", pipe));
        end else if (vif.req_ready[pipe] === 1'b1) begin
          if (edge_now != core_rise_edge + READY_AFTER_RESET + pipe)
            bench_error($sformatf("pipe %0d ready rose at edge %0d after the core reset, expected %0d",
                                  pipe, edge_now - core_rise_edge, READY_AFTER_RESET + pipe));
          clearing[pipe] = 1'b0;
          ready_rise[pipe] = edge_now;
          first_taken[pipe] = 0;
          if (edge_now > quiet_edge)
            quiet_edge = edge_now;
        end else if (edge_now == core_rise_edge + READY_AFTER_RESET + pipe) begin
          bench_error($sformatf("pipe %0d ready still low at edge %0d after the core reset", pipe,
                                READY_AFTER_RESET + pipe));
        end else if (edge_now == core_rise_edge + CLEAR_LIMIT) begin
          bench_error($sformatf("pipe %0d ready still low %0d cycles after the core reset", pipe, CLEAR_LIMIT));
        end
      end else if (model.pending.size() == 0 && edge_now > quiet_edge + 2 && vif.req_ready[pipe] !== 1'b1) begin
        bench_error($sformatf("pipe %0d ready low with no command pending", pipe));
      end
    endfunction

    // a core reset drops what is in flight once it takes effect
    function void drop_in_flight(int fall);
      for (int p = 0; p < 4; p++) begin
        request_t kept [$];
        for (int i = 0; i < in_flight[p].size(); i++) begin
          request_t request;
          request = in_flight[p][i];
          if (request.accepted + LATENCY <= fall + RESET_ACTS) begin
            kept.push_back(request);
          end else if (request.directed) begin
            directed_open[p]--;
          end
        end
        in_flight[p] = kept;
        clearing[p] = 1'b1;
      end
    endfunction

    // AXI monitor, at the falling clk edge before each rising axi_clk edge

    function void axi_monitor_step();
      int   edge_now;
      logic aw_taken;
      logic w_taken;
      logic ar_taken;
      edge_now = vif.clk_edge + 1;
      if (!axi_monitor_on)
        return;
      if ($isunknown({vif.s_axi_awready, vif.s_axi_wready, vif.s_axi_bvalid, vif.s_axi_arready, vif.s_axi_rvalid})) begin
        bench_error("an AXI ready or valid output is unknown");
        return;
      end
      if (axi_pin_low && (vif.s_axi_bvalid || vif.s_axi_rvalid ||
          (edge_now >= axi_fall_edge + 8 && (vif.s_axi_awready || vif.s_axi_wready || vif.s_axi_arready))))
        bench_error("AXI response valid high while axi_rst_n is low, or ready high during the AXI reset");
      if (axi_pin_low) begin
        writes_open = 0;
        reads_open = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        b_shown = OKAY;
        r_shown = '0;
        return;
      end

      // response outputs hold the last response while their valid is low
      if (vif.s_axi_bvalid)
        b_shown = vif.s_axi_bresp;
      else if (vif.s_axi_bresp !== b_shown)
        bench_error($sformatf("s_axi_bresp %b while bvalid is low, the last response was %b", vif.s_axi_bresp, b_shown));
      if (vif.s_axi_rvalid)
        r_shown = {vif.s_axi_rresp, vif.s_axi_rdata};
      else if ({vif.s_axi_rresp, vif.s_axi_rdata} !== r_shown)
        bench_error($sformatf("s_axi_rresp %b and s_axi_rdata %h while rvalid is low, the last response was %b and %h",
                              vif.s_axi_rresp, vif.s_axi_rdata, r_shown[33:32], r_shown[31:0]));

      aw_taken = vif.s_axi_awvalid && vif.s_axi_awready;
      w_taken = vif.s_axi_wvalid && vif.s_axi_wready;
      ar_taken = vif.s_axi_arvalid && vif.s_axi_arready;
      if (aw_taken != w_taken)
        bench_error($sformatf("write address and data taken apart (awvalid %0d awready %0d wvalid %0d wready %0d)",
                              vif.s_axi_awvalid, vif.s_axi_awready, vif.s_axi_wvalid, vif.s_axi_wready));
      if (b_waiting && !(vif.s_axi_bvalid && vif.s_axi_bresp == b_last))
        bench_error("write response withdrawn or changed before bready");
      if (r_waiting && !(vif.s_axi_rvalid && {vif.s_axi_rresp, vif.s_axi_rdata} == r_last))
        bench_error("read response withdrawn or changed before rready");
      if (vif.s_axi_bvalid && !vif.s_axi_bready && aw_taken)
        bench_error("write taken while a write response waits");
      if (vif.s_axi_rvalid && !vif.s_axi_rready && ar_taken)
        bench_error("read taken while a read response waits");
      if (vif.s_axi_bvalid && writes_open == 0)
        bench_error("write response without a write");
      if (vif.s_axi_rvalid && reads_open == 0)
        bench_error("read response without a read");
      if (aw_taken && ((core_pin_low && edge_now >= core_fall_edge + 6) ||
                       (!core_pin_low && edge_now < core_rise_edge + CLEAR_SLOTS)))
        bench_error("write taken during the core reset or the table clear");
      if (aw_taken && w_taken)
        writes_open++;
      if (ar_taken)
        reads_open++;
      if (vif.s_axi_bvalid && vif.s_axi_bready && writes_open > 0)
        writes_open--;
      if (vif.s_axi_rvalid && vif.s_axi_rready && reads_open > 0)
        reads_open--;
      b_waiting = vif.s_axi_bvalid && !vif.s_axi_bready;
      b_last = vif.s_axi_bresp;
      r_waiting = vif.s_axi_rvalid && !vif.s_axi_rready;
      r_last = {vif.s_axi_rresp, vif.s_axi_rdata};
    endfunction

    // AXI4-Lite master: inputs change a quarter axi_clk period after its rising
    // edge and outputs are judged a quarter period before the next one

    task axi_drive_point();
      do
        next_edge();
      while (vif.axi_clk !== 1'b1);
    endtask

    task axi_sample_point();
      do
        next_edge();
      while (vif.axi_clk !== 1'b0);
    endtask

    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                   output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                   input int b_delay = 0, input bit at_once = 1'b0);
      bit aw_done;
      bit w_done;
      int cycle;
      int hold;
      aw_done = 1'b0;
      w_done = 1'b0;
      cycle = 0;
      response = 2'bxx;
      while (!(aw_done && w_done)) begin
        if (!at_once || cycle > 0)
          axi_drive_point();
        vif.s_axi_awvalid = !aw_done && cycle >= aw_delay;
        vif.s_axi_wvalid = !w_done && cycle >= w_delay;
        if (vif.s_axi_awvalid) begin
          vif.s_axi_awaddr = address;
        end else begin
          vif.s_axi_awaddr = 12'(random_write());
        end
        if (vif.s_axi_wvalid) begin
          vif.s_axi_wdata = data;
          vif.s_axi_wstrb = strobe;
        end else begin
          vif.s_axi_wdata = random_write();
          vif.s_axi_wstrb = 4'(random_write());
        end
        axi_sample_point();
        if (vif.s_axi_awvalid && vif.s_axi_awready === 1'b1)
          aw_done = 1'b1;
        if (vif.s_axi_wvalid && vif.s_axi_wready === 1'b1)
          w_done = 1'b1;
        cycle++;
        if (cycle > AXI_WAIT_LIMIT) begin
          bench_error($sformatf("write to %h not taken", address));
          return;
        end
      end
      last_write_edge = vif.clk_edge + 1;
      hold = b_delay;
      axi_drive_point();
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_wvalid = 1'b0;
      vif.s_axi_bready = (hold == 0);
      axi_sample_point();
      if (vif.s_axi_bvalid !== 1'b1)
        bench_error($sformatf("no write response in the cycle after the write to %h", address));
      cycle = 0;
      while (!(vif.s_axi_bvalid === 1'b1 && vif.s_axi_bready)) begin
        axi_drive_point();
        if (hold > 0)
          hold--;
        vif.s_axi_bready = (hold == 0);
        axi_sample_point();
        cycle++;
        if (cycle > AXI_WAIT_LIMIT) begin
          bench_error($sformatf("no write response for %h", address));
          return;
        end
      end
      response = vif.s_axi_bresp;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                  input int r_delay = 0, input bit at_once = 1'b0);
      int cycle;
      int hold;
      cycle = 0;
      data = 'x;
      response = 2'bxx;
      if (!at_once)
        axi_drive_point();
      vif.s_axi_arvalid = 1'b1;
      vif.s_axi_araddr = address;
      vif.s_axi_rready = (r_delay == 0);
      forever begin
        axi_sample_point();
        if (vif.s_axi_arready === 1'b1)
          break;
        cycle++;
        if (cycle > AXI_WAIT_LIMIT) begin
          bench_error($sformatf("read of %h not taken", address));
          return;
        end
        axi_drive_point();
      end
      read_issue_edge = vif.clk_edge + 1;
      hold = r_delay;
      axi_drive_point();
      vif.s_axi_arvalid = 1'b0;
      vif.s_axi_araddr = 12'(random_read());
      vif.s_axi_rready = (hold == 0);
      axi_sample_point();
      if (vif.s_axi_rvalid !== 1'b1)
        bench_error($sformatf("no read data in the cycle after the read of %h", address));
      cycle = 0;
      while (!(vif.s_axi_rvalid === 1'b1 && vif.s_axi_rready)) begin
        axi_drive_point();
        if (hold > 0)
          hold--;
        vif.s_axi_rready = (hold == 0);
        axi_sample_point();
        cycle++;
        if (cycle > AXI_WAIT_LIMIT) begin
          bench_error($sformatf("no read data for %h", address));
          return;
        end
      end
      data = vif.s_axi_rdata;
      response = vif.s_axi_rresp;
      read_done_edge = vif.clk_edge + 1;
    endtask

    // registers, with the holding registers and the command buffer mirrored

    function int holding_index(logic [11:0] address);
      case (address)
        CMD0_LO: return 0;
        CMD0_HI: return 1;
        CMD1_LO: return 2;
        CMD1_HI: return 3;
        default: return -1;
      endcase
    endfunction

    function bit mapped(logic [11:0] address);
      return address == STATUS || address == ERROR || address == ID || holding_index(address) >= 0;
    endfunction

    task reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                   input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0,
                   input int expect_response = -1, input bit at_once = 1'b0);
      logic [1:0]  expected;
      logic [1:0]  response;
      logic [63:0] word0;
      logic [63:0] word1;
      int          words;
      int          index;
      bit          may_be_full;
      words = 0;
      expected = OKAY;
      may_be_full = 1'b0;
      index = holding_index(address);
      if (strobe != 4'hF || index < 0) begin
        expected = SLVERR;
      end else if (address == CMD0_HI && words_of({data, 32'h0}) == 1) begin
        words = 1;
      end else if (address == CMD1_HI) begin
        if (holding_known[1] && words_of({holding[1], 32'h0}) == 2)
          words = 2;
        else
          expected = SLVERR;
      end
      if (words > 0) begin
        if (!holding_known[0] || (words == 2 && !holding_known[2]))
          bench_error("the bench pushes a command whose holding registers it does not know");
        word0 = (address == CMD0_HI) ? {data, holding[0]} : {holding[1], holding[0]};
        word1 = {data, holding[2]};
        may_be_full = model.pending_rows + words > BUFFER_ROWS;
        void'(model.apply(word0, word1));
      end
      if (expect_response >= 0)
        expected = 2'(expect_response);
      axi_write(address, data, strobe, response, aw_delay, w_delay, b_delay, at_once);
      if (words > 0 && response != OKAY) begin
        model.undo_last();
        if (response == SLVERR && may_be_full)
          full_refusals++;
        else
          bench_error($sformatf("push by a write of %h to %h answered %b with %0d rows at most in use",
                                data, address, response, model.pending_rows));
      end else if (response !== expected) begin
        bench_error($sformatf("write of %h to %h (strobe %b) answered %b, expected %b", data, address, strobe,
                              response, expected));
      end
      if (response == OKAY && index >= 0 && strobe == 4'hF) begin
        holding[index] = data;
        holding_known[index] = 1'b1;
      end
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data, input int r_delay = 0,
                  input bit at_once = 1'b0);
      logic [1:0] response;
      int         issued_state;
      int         issued_pending;
      int         index;
      issued_state = model.last_state();
      issued_pending = model.pending.size();
      axi_read(address, data, response, r_delay, at_once);
      index = holding_index(address);
      if (response !== (mapped(address) ? OKAY : SLVERR)) begin
        bench_error($sformatf("read of %h answered %b", address, response));
        return;
      end
      if (!mapped(address))
        return;
      if (address == ID && data !== ID_VALUE)
        bench_error($sformatf("ID reads %h", data));
      if (index >= 0 && holding_known[index] && !holding_racy && data !== holding[index])
        bench_error($sformatf("holding register %h reads %h, written %h", address, data, holding[index]));
      if (address == STATUS)
        judge_status(data, issued_state, issued_pending);
      if (address == ERROR && model.pending.size() == 0 && !core_pin_low && !any_clearing())
        judge_error(data);
    endtask

    function bit any_clearing();
      for (int p = 0; p < 4; p++)
        if (clearing[p])
          return 1'b1;
      return 1'b0;
    endfunction

    function int last_ready_rise();
      int last;
      last = 0;
      for (int p = 0; p < 4; p++)
        if (ready_rise[p] > last)
          last = ready_rise[p];
      return last;
    endfunction

    function void judge_status(logic [31:0] data, int issued_state, int issued_pending);
      int  free;
      bit  must_clear;
      bit  must_not_clear;
      free = int'(data[7:0]);
      if ($isunknown(data[9:0])) begin
        bench_error($sformatf("STATUS reads %h", data));
        return;
      end
      if (data[9] && !data[8])
        bench_error($sformatf("STATUS %h: clearing without busy", data));
      must_clear = read_issue_edge >= core_fall_edge + 6 &&
                   (core_pin_low || read_done_edge < core_rise_edge + CLEAR_SLOTS);
      must_not_clear = !core_pin_low && !any_clearing() && read_issue_edge > last_ready_rise() + 2;
      if (must_clear && !data[9])
        bench_error($sformatf("STATUS %h does not show the clear", data));
      if (must_not_clear && data[9])
        bench_error($sformatf("STATUS %h shows a clear after it has ended", data));
      if (free > BUFFER_ROWS)
        bench_error($sformatf("STATUS %h counts more free rows than the buffer has", data));
      if (data[9] || core_pin_low || any_clearing())
        return;
      if (free + model.pending_rows < BUFFER_ROWS)
        bench_error($sformatf("STATUS %h: fewer free rows than the %0d pushed rows leave", data, model.pending_rows));
      if (issued_pending == 0 && data[8])
        bench_error($sformatf("STATUS %h busy with no command pushed", data));
      if (!data[8]) begin
        if (free != BUFFER_ROWS)
          bench_error($sformatf("STATUS %h idle with rows in use", data));
        model.commit(issued_state);
        if (model.pending.size() == 0)
          quiet_edge = read_done_edge;
      end
    endfunction

    function void judge_error(logic [31:0] data);
      error_t expected;
      expected = model.error;
      if (data[15:0] !== expected.count || data[23] !== expected.recorded ||
          (expected.recorded && (data[22:16] !== expected.row || !expected.causes[data[26:24]])))
        bench_error($sformatf("ERROR reads %h: count %0d, recorded %0d, row %0d, cause %0d; expected count %0d, recorded %0d, row %0d, causes %b",
                              data, data[15:0], data[23], data[22:16], data[26:24], expected.count, expected.recorded,
                              expected.row, expected.causes));
    endfunction

    task wait_idle(int limit = 4000);
      logic [31:0] status;
      int          polls;
      polls = 0;
      forever begin
        reg_read(STATUS, status);
        if (!status[8] && !status[9] && model.pending.size() == 0)
          break;
        polls++;
        if (polls > limit) begin
          bench_error($sformatf("engine still busy after %0d polls (STATUS %h)", polls, status));
          break;
        end
      end
    endtask

    task check_error();
      logic [31:0] data;
      wait_idle();
      reg_read(ERROR, data);
    endtask

    // route commands

    task write_holding(logic [11:0] address, logic [31:0] data);
      int index;
      index = holding_index(address);
      if (!holding_known[index] || holding[index] !== data || below(8) == 0)
        reg_write(address, data);
    endtask

    task add_route(logic [7:0] tenant, logic family, int length, logic [31:0] key, logic [13:0] nexthop);
      logic [63:0] word;
      logic [31:0] low;
      low = random_test() & ~prefix_mask(length);
      word = route_word(OP_ADD, tenant, family, length, nexthop, key | low);
      write_holding(CMD0_LO, word[31:0]);
      reg_write(CMD0_HI, word[63:32]);
    endtask

    // cover_mode 0 names every cover, 1 leaves out covers shorter than 16
    task delete_route(logic [7:0] tenant, logic family, int length, logic [31:0] key, int cover_mode = 0);
      logic [63:0] word0;
      logic [63:0] word1;
      logic        valid;
      int          cover_length;
      logic [13:0] cover_nexthop;
      logic [13:0] ignored;
      logic [31:0] low;
      model.cover_of(make_route(family, tenant, length, key), valid, cover_length, cover_nexthop);
      if (cover_mode == 1 && cover_length < 16)
        valid = 1'b0;
      if (!valid) begin
        cover_length = 0;
        cover_nexthop = '0;
      end
      ignored = 14'(random_test());
      low = random_test() & ~prefix_mask(length);
      word0 = route_word(OP_DELETE, tenant, family, length, ignored, key | low);
      word1 = cover_word(valid, cover_length, cover_nexthop);
      write_holding(CMD0_LO, word0[31:0]);
      reg_write(CMD0_HI, word0[63:32]);
      write_holding(CMD1_LO, word1[31:0]);
      reg_write(CMD1_HI, word1[63:32]);
    endtask

    task set_tenant(logic [7:0] tenant, logic root_valid, logic [31:0] root, logic v4_valid,
                    logic [13:0] v4_nexthop, logic v6_valid, logic [13:0] v6_nexthop);
      logic [63:0] word0;
      logic [63:0] word1;
      word0 = tenant_word0(tenant, root_valid, root);
      word1 = tenant_word1(v4_valid, v4_nexthop, v6_valid, v6_nexthop);
      write_holding(CMD0_LO, word0[31:0]);
      reg_write(CMD0_HI, word0[63:32]);
      write_holding(CMD1_LO, word1[31:0]);
      reg_write(CMD1_HI, word1[63:32]);
    endtask

    task push_raw(logic [63:0] word0, logic [63:0] word1);
      write_holding(CMD0_LO, word0[31:0]);
      reg_write(CMD0_HI, word0[63:32]);
      if (words_of(word0) == 2) begin
        write_holding(CMD1_LO, word1[31:0]);
        reg_write(CMD1_HI, word1[63:32]);
      end
    endtask

    // adds the route only when the model takes it
    task add_if_fits(route_t route, logic [13:0] nexthop, output bit added);
      added = 1'b0;
      if (model.add_causes(route) == 0 && !model.route_present(route)) begin
        add_route(route.tenant, route.family, int'(route.length), route.key, nexthop);
        added = 1'b1;
      end
    endtask

    // lookups

    task lookup(int pipe, logic [7:0] tenant, logic family, logic [127:0] address,
                bit expect_valid = 1'b0, logic [2:0] level = 0, logic [13:0] nexthop = 0);
      lookup_t item;
      item.tenant = tenant;
      item.family = family;
      item.address = address;
      item.expect_valid = expect_valid;
      item.expected = {level, nexthop};
      directed[pipe].push_back(item);
      directed_open[pipe]++;
    endtask

    // on every pipe, with the ignored address bits varied
    task expect_all(logic [7:0] tenant, logic family, logic [31:0] root, logic [31:0] key,
                    logic [2:0] level, logic [13:0] nexthop);
      for (int p = 0; p < 4; p++)
        lookup(p, tenant, family, random_address(family, root, key), 1'b1, level, nexthop);
    endtask

    task wait_lookups();
      int cycles;
      cycles = 0;
      while (directed_open[0] + directed_open[1] + directed_open[2] + directed_open[3] > 0) begin
        next_edge();
        cycles++;
        if (cycles > 5000) begin
          bench_error("directed lookups not answered");
          break;
        end
      end
    endtask

    task idle_cycles(int count);
      repeat (count)
        next_edge();
    endtask

    task traffic_on(int idle = 0);
      for (int p = 0; p < 4; p++) begin
        traffic[p] = 1'b1;
        idle_percent[p] = idle;
      end
    endtask

    task traffic_off();
      for (int p = 0; p < 4; p++)
        traffic[p] = 1'b0;
    endtask

    // resets

    function void core_reset_now();
      vif.rst_n = 1'b0;
      core_pin_low = 1'b1;
      core_fall_edge = vif.clk_edge + 1;
      model.clear();
      drop_in_flight(core_fall_edge);
      for (int i = 0; i < 4; i++)
        holding_known[i] = 1'b0;
    endfunction

    task core_reset_assert();
      next_edge();
      core_reset_now();
    endtask

    task core_reset_release();
      next_edge();
      vif.rst_n = 1'b1;
      core_pin_low = 1'b0;
      core_rise_edge = vif.clk_edge + 1;
      for (int p = 0; p < 4; p++)
        ready_rise[p] = 0;
    endtask

    // the slave's holding registers read 0 after an AXI reset
    function void axi_reset_now();
      vif.axi_rst_n = 1'b0;
      axi_pin_low = 1'b1;
      axi_fall_edge = vif.clk_edge + 1;
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_wvalid = 1'b0;
      vif.s_axi_arvalid = 1'b0;
      for (int i = 0; i < 4; i++) begin
        holding[i] = '0;
        holding_known[i] = 1'b1;
      end
    endfunction

    task axi_reset_assert();
      next_edge();
      axi_reset_now();
    endtask

    function void axi_reset_release_now();
      vif.axi_rst_n = 1'b1;
      axi_pin_low = 1'b0;
    endfunction

    task axi_reset_release();
      axi_drive_point();
      axi_reset_release_now();
    endtask

    task wait_clear();
      int cycles;
      cycles = 0;
      while (any_clearing()) begin
        next_edge();
        cycles++;
        if (cycles > CLEAR_LIMIT + 50) begin
          bench_error("table clear did not end");
          break;
        end
      end
    endtask

    task core_reset(int cycles = 8);
      core_reset_assert();
      idle_cycles(cycles);
      core_reset_release();
    endtask

    // start of every run: both resets, then the table clear
    task start_bench();
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      core_pin_low = 1'b1;
      axi_pin_low = 1'b1;
      core_fall_edge = 1;
      axi_fall_edge = 1;
      for (int p = 0; p < 4; p++)
        clearing[p] = 1'b1;
      running = 1'b1;
      idle_cycles(11);
      monitor_on = 1'b1;
      axi_monitor_on = 1'b1;
      idle_cycles(5);
      axi_reset_release();
      core_reset_release();
      for (int i = 0; i < 4; i++) begin
        holding[i] = '0;
        holding_known[i] = 1'b1;
      end
      wait_clear();
    endtask

    task finish_bench();
      traffic_off();
      wait_lookups();
      idle_cycles(LATE_LIMIT + 2);
      for (int p = 0; p < 4; p++)
        if (in_flight[p].size() != 0)
          bench_error($sformatf("pipe %0d has %0d requests without a response", p, in_flight[p].size()));
      $display("FIGURE max_latency_cycles %0d", max_latency);
      $display("lookups taken: %0d %0d %0d %0d, commands pushed %0d, errors %0d",
               taken[0], taken[1], taken[2], taken[3], model.last_state(), errors);
      running = 1'b0;
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL");
        $error("bench failed in test %s", test_name);
      end
      $finish;
    endtask

    // tests

    function logic [31:0] ip(int a, int b, int c, int d);
      return {8'(a), 8'(b), 8'(c), 8'(d)};
    endfunction

    function route_t random_route();
      logic [7:0]  tenant;
      logic        family;
      int          roll;
      int          length;
      logic [7:0]  third;
      logic [15:0] group;
      tenant = space_tenants[below(space_tenants.size())];
      family = below(100) < space_v6_percent;
      roll = below(100);
      if (roll < 4)
        length = family ? 0 : 8;
      else if (roll < 14)
        length = 1 + below(15);
      else if (roll < 34)
        length = 16;
      else if (roll < 64)
        length = 17 + below(8);
      else
        length = 25 + below(8);
      case (below(5))
        0: third = 8'h00;
        1: third = 8'h01;
        2: third = 8'h02;
        3: third = 8'h80;
        default: third = 8'(random_test());
      endcase
      group = space_groups[below(space_groups.size())];
      return make_route(family, tenant, length, {group, third, 8'(random_test())});
    endfunction

    task random_tenant_set();
      logic [7:0]  tenant;
      logic        root_valid;
      logic [31:0] root;
      logic        v4_valid;
      logic [13:0] v4_nexthop;
      logic        v6_valid;
      logic [13:0] v6_nexthop;
      tenant = space_tenants[below(space_tenants.size())];
      root_valid = below(8) != 0;
      root = space_roots[below(space_roots.size())];
      v4_valid = below(4) != 0;
      v4_nexthop = 14'(random_test());
      v6_valid = below(4) != 0;
      v6_nexthop = 14'(random_test());
      set_tenant(tenant, root_valid, root, v4_valid, v4_nexthop, v6_valid, v6_nexthop);
    endtask

    // a raw first word: opcode, then 61 random bits
    function logic [63:0] raw_word(logic [2:0] opcode);
      logic [63:0] word;
      word[63:32] = {opcode, 29'(random_test())};
      word[31:0] = random_test();
      return word;
    endfunction

    task random_command();
      int     roll;
      route_t route;
      roll = below(100);
      if (roll < 45) begin
        route = random_route();
        if (model.route_present(route) || model.add_causes(route) == 0 || below(4) == 0)
          add_route(route.tenant, route.family, int'(route.length), route.key, 14'(random_test()));
      end else if (roll < 75 && model.route_list.size() > 0) begin
        route = model.route_list[below(model.route_list.size())];
        delete_route(route.tenant, route.family, int'(route.length), route.key, below(2));
      end else if (roll < 83) begin
        random_tenant_set();
      end else if (roll < 90 && model.route_list.size() > 0) begin
        route = model.route_list[below(model.route_list.size())];
        add_route(route.tenant, route.family, int'(route.length), route.key, 14'(random_test()));
      end else if (roll < 94) begin
        route = random_route();
        if (!model.route_present(route))
          delete_route(route.tenant, route.family, int'(route.length), route.key);
      end else if (roll < 97) begin
        route = random_route();
        if (below(2) == 0) begin
          add_route(route.tenant, 1'b0, 0, route.key, 14'(random_test()));
        end else begin
          int length;
          length = 33 + below(31);
          add_route(route.tenant, route.family, length, route.key, 14'(random_test()));
        end
      end else begin
        logic [2:0] opcode;
        opcode = 3'(below(5));
        if (opcode != 0)
          opcode = opcode + 3'd3;
        push_raw(raw_word(opcode), '0);
      end
    endtask

    task use_space(logic [7:0] tenants [$], logic [15:0] groups [$], logic [31:0] roots [$]);
      space_tenants = tenants;
      space_groups = groups;
      space_roots = roots;
    endtask

    task set_space_tenants();
      foreach (space_tenants[i])
        set_tenant(space_tenants[i], 1'b1, space_roots[i % space_roots.size()], i % 4 != 1, 14'(100 + i),
                   i % 4 != 2, 14'(200 + i));
    endtask

    task fill_table(int routes, int batch = 10);
      route_t route;
      bit     added;
      int     count;
      count = 0;
      for (int attempt = 0; attempt < routes * 4 && count < routes; attempt++) begin
        route = random_route();
        add_if_fits(route, 14'(random_test()), added);
        if (added) begin
          count++;
          if (count % batch == 0)
            wait_idle();
        end
      end
      wait_idle();
    endtask

    // workload: a mixed table, then every pipe busy in every cycle
    task test_workload();
      logic [31:0] data;
      real         rate;
      watchdog_edges = 25000;
      use_space('{8'd0, 8'd3, 8'd77, 8'd128, 8'd200, 8'd255},
                '{16'h0a01, 16'h0a02, 16'h0a03, 16'hac10, 16'hc0a8, 16'h6440, 16'hab02, 16'hab03, 16'h0db8},
                '{32'h2001_0db8, 32'h2400_cb00, 32'hfd00_0001});
      traffic_on(40);
      set_space_tenants();
      fill_table(96, 12);

      traffic_on(0);
      idle_cycles(20);
      window_taken = 0;
      window_cycles = 0;
      window_open = 1'b1;
      while (window_cycles < 2000)
        reg_read((below(2) != 0) ? ID : STATUS, data);
      window_open = 1'b0;
      rate = real'(window_taken) / real'(window_cycles);
      $display("FIGURE lookups_per_cycle %0.3f", rate);
      $display("workload window: %0d lookups in %0d cycles, %0d routes", window_taken, window_cycles,
               model.route_list.size());
    endtask

    // levels: every hit level for both families, inside and outside the root, in every pipe
    task test_levels();
      logic [31:0] root;
      logic [31:0] other;
      watchdog_edges = 12000;
      root = 32'h2001_0db8;
      other = 32'h2400_cb00;
      set_tenant(5, 1'b1, root, 1'b1, 14'd100, 1'b1, 14'd200);
      set_tenant(6, 1'b1, 32'hfd00_0000, 1'b0, 14'd300, 1'b0, 14'd301);
      set_tenant(8, 1'b1, root, 1'b0, 14'd0, 1'b0, 14'd0);
    set_tenant(10, 1'b1, root, 1'b0, 14'd0, 1'b1, 14'd201);
      add_route(5, 1'b0, 8, ip(10, 0, 0, 0), 11);
      add_route(5, 1'b0, 16, ip(10, 1, 0, 0), 12);
      add_route(5, 1'b0, 16, ip(10, 2, 0, 0), 13);
      add_route(5, 1'b0, 24, ip(10, 2, 3, 0), 14);
      add_route(5, 1'b0, 25, ip(10, 2, 3, 128), 15);
      add_route(5, 1'b0, 32, ip(10, 2, 3, 7), 16);
      add_route(5, 1'b1, 0, 32'h0, 21);
      add_route(5, 1'b1, 8, 32'hab00_0000, 22);
      add_route(5, 1'b1, 16, 32'hab01_0000, 23);
      add_route(5, 1'b1, 16, 32'hab02_0000, 24);
      add_route(5, 1'b1, 24, 32'hab02_0300, 25);
      add_route(5, 1'b1, 32, 32'hab02_0304, 26);
      add_route(8, 1'b1, 0, 32'h0, 27);
      add_route(8, 1'b1, 20, 32'hab02_0000, 28);
      wait_idle();

      // IPv4
      expect_all(5, 1'b0, 0, ip(11, 0, 0, 1), 1, 100);
      expect_all(5, 1'b0, 0, ip(10, 9, 9, 9), 2, 11);
      expect_all(5, 1'b0, 0, ip(10, 1, 5, 5), 3, 12);
      expect_all(5, 1'b0, 0, ip(10, 2, 9, 1), 3, 13);
      expect_all(5, 1'b0, 0, ip(10, 2, 3, 5), 4, 14);
      expect_all(5, 1'b0, 0, ip(10, 2, 3, 200), 5, 15);
      expect_all(5, 1'b0, 0, ip(10, 2, 3, 7), 5, 16);
      expect_all(5, 1'b0, 0, 32'hab02_0304, 1, 100);
      expect_all(6, 1'b0, 0, ip(10, 2, 3, 7), 0, 0);
      // IPv6 inside the root
      expect_all(5, 1'b1, root, 32'hffff_0000, 2, 21);
      expect_all(5, 1'b1, root, 32'hab77_0000, 2, 22);
      expect_all(5, 1'b1, root, 32'hab01_0005, 3, 23);
      expect_all(5, 1'b1, root, 32'hab02_0900, 3, 24);
      expect_all(5, 1'b1, root, 32'hab02_0301, 4, 25);
      expect_all(5, 1'b1, root, 32'hab02_0304, 5, 26);
      expect_all(5, 1'b1, root, ip(10, 2, 3, 7), 2, 21);
      expect_all(6, 1'b1, 32'hfd00_0000, 32'hab02_0304, 0, 0);
      expect_all(8, 1'b1, root, 32'hab02_0fff, 4, 28);
      expect_all(8, 1'b1, root, 32'h1234_5678, 2, 27);
      expect_all(10, 1'b1, root, 32'hab02_0304, 1, 201);
      // IPv6 outside the root
      expect_all(5, 1'b1, other, 32'hffff_0000, 1, 200);
      expect_all(5, 1'b1, other, 32'hab01_0005, 1, 200);
      expect_all(5, 1'b1, other, 32'hab02_0900, 1, 200);
      expect_all(5, 1'b1, other, 32'hab02_0301, 1, 200);
      expect_all(5, 1'b1, other, 32'hab02_0304, 1, 200);
      expect_all(8, 1'b1, other, 32'hab02_0304, 0, 0);
      expect_all(6, 1'b1, root, 32'hab02_0304, 0, 0);
      wait_lookups();

      // the same with traffic around them, and an empty pipe between lookups
      use_space('{8'd5, 8'd6, 8'd8}, '{16'h0a02, 16'hab02}, '{root});
      traffic_on(50);
      idle_cycles(400);
      traffic_off();
      wait_lookups();

      for (int p = 0; p < 4; p++) begin
        for (int f = 0; f < 2; f++)
          for (int l = 0; l <= 5; l++)
            if (seen_level[p][f][l] == 0)
              bench_error($sformatf("levels: pipe %0d never answered %s at level %0d", p, (f != 0) ? "IPv6" : "IPv4", l));
        for (int l = 0; l <= 1; l++)
          if (seen_outside[p][l] == 0)
            bench_error($sformatf("levels: pipe %0d never answered IPv6 outside the root at level %0d", p, l));
      end
    endtask

    // vectors written by the reference model's generator
    task test_vectors();
      int           file;
      int           records;
      int           lookups;
      bit           ended;
      logic [159:0] record;
      logic [31:0]  data;
      watchdog_edges = 200000;
      file = $fopen(VECTOR_FILE, "r");
      if (file == 0) begin
        bench_error($sformatf("%s is missing, so the reference model's vectors cannot be replayed", VECTOR_FILE));
        return;
      end
      $fclose(file);
      $readmemh(VECTOR_FILE, vectors);
      records = 0;
      lookups = 0;
      ended = 1'b0;
      for (int i = 0; i < VECTOR_RECORDS && !ended; i++) begin
        record = vectors[i];
        records++;
        if ($isunknown(record)) begin
          bench_error($sformatf("vector record %0d is unknown", i));
          break;
        end
        case (record[159:156])
          4'd0:
            ended = 1'b1;
          4'd1: begin
            wait_lookups();
            write_holding(CMD0_LO, record[31:0]);
            if (record[152]) begin
              reg_write(CMD0_HI, record[63:32]);
              write_holding(CMD1_LO, record[95:64]);
              reg_write(CMD1_HI, record[127:96], 4'hF, 0, 0, 0, record[153] ? int'(SLVERR) : int'(OKAY));
            end else begin
              reg_write(CMD0_HI, record[63:32], 4'hF, 0, 0, 0, record[153] ? int'(SLVERR) : int'(OKAY));
            end
          end
          4'd2: begin
            wait_lookups();
            wait_idle();
          end
          4'd3: begin
            lookup(int'(record[155:154]), record[153:146], record[145], record[127:0], 1'b1, record[144:142],
                   record[141:128]);
            lookups++;
          end
          4'd4: begin
            wait_lookups();
            reg_read(ERROR, data);
            if (data !== record[31:0])
              bench_error($sformatf("vector record %0d: ERROR reads %h, expected %h", i, data, record[31:0]));
          end
          default:
            bench_error($sformatf("vector record %0d has type %0d", i, record[159:156]));
        endcase
      end
      wait_lookups();
      if (!ended)
        bench_error("the vectors have no end record");
      if (lookups == 0)
        bench_error("the vectors hold no lookup");
      $display("vectors: %0d records, %0d lookups", records, lookups);
    endtask

    // resets: each reset alone in mid-traffic, both together, and the first access after each
    task test_resets();
      logic [31:0] data;
      logic [63:0] word;
      logic [15:0] last_group;
      watchdog_edges = 16000;
      use_space('{8'd1}, '{16'h0a01}, '{32'h2001_0db8});

      // a small table and full traffic
      set_tenant(1, 1'b1, 32'h2001_0db8, 1'b1, 14'd11, 1'b1, 14'd12);
      add_route(1, 1'b0, 16, ip(10, 1, 0, 0), 100);
      add_route(1, 1'b0, 24, ip(10, 1, 2, 0), 101);
      add_route(1, 1'b0, 28, ip(10, 1, 2, 16), 102);
      add_route(1, 1'b1, 16, 32'hab01_0000, 103);
      add_route(1, 1'b0, 8, ip(10, 0, 0, 0), 104);
      add_route(1, 1'b0, 17, ip(10, 1, 128, 0), 105);
      delete_route(1, 1'b0, 24, ip(10, 9, 9, 0));

      // tenant 255 and bucket 255 are cleared by the last slot of the table clear
      last_group = 16'h0a00;
      while (bucket_of(1'b0, 8'd255, last_group) != 8'hFF)
        last_group++;
      set_tenant(255, 1'b1, 32'h2001_0db8, 1'b1, 14'd2551, 1'b1, 14'd2552);
      add_route(255, 1'b0, 16, {last_group, 16'h0}, 2553);
      check_error();
      traffic_on(0);
      idle_cycles(30);

      // core reset alone, with commands waiting and a half-written command
      for (int i = 0; i < 6; i++)
        add_route(1, 1'b0, 17, ip(10, 1, 128, 0), 14'(200 + i));
      word = tenant_word0(1, 1'b1, 32'h2001_0db8);
      reg_write(CMD0_LO, word[31:0]);
      reg_write(CMD0_HI, word[63:32]);
      repeat (4)
        axi_sample_point();
      axi_drive_point();
      core_reset_now();
      fork
        begin
          logic [1:0] response;
          axi_write(CMD1_LO, 32'h0, 4'hF, response, 0, 0, 0, 1'b1);
          if (core_pin_low || last_write_edge < core_rise_edge) begin
            if (last_write_edge >= core_fall_edge + 2 && response !== SLVERR)
              bench_error($sformatf("write taken %0d cycles into the core reset answered %b, expected SLVERR",
                                    last_write_edge - core_fall_edge, response));
            reg_write(CMD1_LO, 32'h0);
          end else if (response !== OKAY) begin
            bench_error($sformatf("write taken after the table clear answered %b", response));
          end
          if (last_write_edge < core_rise_edge + CLEAR_SLOTS)
            bench_error("write taken before the table clear could end");
          holding[2] = '0;
          holding_known[2] = 1'b1;
        end
        begin
          idle_cycles(6);
          reg_read(STATUS, data);
          reg_read(ERROR, data);
        end
        begin
          idle_cycles(12);
          core_reset_release();
          for (int p = 0; p < 4; p++) begin
            lookup(p, 255, 1'b0, v4({last_group, 16'(random_test())}), 1'b1, 0, 0);
            lookup(p, 255, 1'b1, v6(32'h2001_0db8, random_test()), 1'b1, 0, 0);
          end
        end
        begin
          idle_cycles(120);
          reg_read(STATUS, data);
          idle_cycles(60);
          reg_read(STATUS, data);
        end
      join
      wait_clear();
      for (int p = 0; p < 4; p++)
        if (first_taken[p] != ready_rise[p])
          bench_error($sformatf("pipe %0d: request offered when ready rose was taken at edge %0d, ready rose at %0d",
                                p, first_taken[p], ready_rise[p]));
      reg_read(STATUS, data);
      if (data[9:0] !== 10'h080)
        bench_error($sformatf("STATUS %h after the core reset, expected an empty buffer and no clear", data));
      check_error();
      idle_cycles(200);
      reg_write(CMD1_HI, 32'h0);

      // the tables work again
      set_tenant(1, 1'b1, 32'h2001_0db8, 1'b1, 14'd21, 1'b1, 14'd22);
      add_route(1, 1'b0, 16, ip(10, 1, 0, 0), 110);
      add_route(1, 1'b0, 17, ip(10, 1, 128, 0), 111);
      add_route(1, 1'b0, 28, ip(10, 1, 2, 16), 112);
      add_route(1, 1'b1, 24, 32'hab01_0200, 113);
      wait_idle();
      expect_all(1, 1'b0, 0, ip(10, 1, 200, 1), 4, 111);
      expect_all(1, 1'b0, 0, ip(10, 1, 2, 17), 5, 112);
      expect_all(1, 1'b1, 32'h2001_0db8, 32'hab01_0201, 4, 113);
      wait_lookups();

      // AXI reset alone, with a part-full buffer and a half-written command
      for (int i = 0; i < 16; i++)
        add_route(1, 1'b0, 17, ip(10, 1, 128, 0), 14'(300 + i));
      word = tenant_word0(1, 1'b1, 32'h2001_0db8);
      reg_write(CMD0_LO, word[31:0]);
      reg_write(CMD0_HI, word[63:32]);
      reg_write(CMD1_LO, 32'h0);
      axi_reset_assert();
      idle_cycles(10);
      axi_drive_point();
      axi_reset_release_now();
      fork
        reg_read(STATUS, data, 0, 1'b1);
        reg_write(CMD1_LO, 32'h5a5a_0000, 4'hF, 0, 0, 0, -1, 1'b1);
      join
      if (!data[8])
        bench_error($sformatf("STATUS %h right after the AXI reset: the pushed commands are gone", data));
      for (int i = 0; i < 4; i++)
        reg_read(holding_index_address(i), data);
      reg_write(CMD1_HI, 32'h0);
      wait_idle();
      expect_all(1, 1'b0, 0, ip(10, 1, 129, 1), 4, 315);
      wait_lookups();
      check_error();

      // AXI reset with a read response held and a write address offered alone
      axi_drive_point();
      vif.s_axi_arvalid = 1'b1;
      vif.s_axi_araddr = ID;
      vif.s_axi_rready = 1'b0;
      do
        axi_sample_point();
      while (vif.s_axi_arready !== 1'b1);
      axi_drive_point();
      vif.s_axi_arvalid = 1'b0;
      vif.s_axi_awvalid = 1'b1;
      vif.s_axi_awaddr = CMD0_LO;
      axi_sample_point();
      axi_reset_assert();
      idle_cycles(10);
      axi_drive_point();
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_rready = 1'b1;
      axi_reset_release_now();
      idle_cycles(40);
      reg_read(ID, data);
      reg_write(CMD0_LO, 32'h0a01_0000);
      reg_read(CMD0_LO, data);

      // both resets together
      add_route(1, 1'b0, 24, ip(10, 1, 7, 0), 120);
      word = route_word(OP_DELETE, 1, 1'b0, 24, 0, ip(10, 1, 7, 0));
      reg_write(CMD0_HI, word[63:32]);
      next_edge();
      core_reset_now();
      axi_reset_now();
      idle_cycles(10);
      core_reset_release();
      axi_reset_release();
      wait_clear();
      for (int i = 0; i < 4; i++)
        reg_read(holding_index_address(i), data);
      check_error();
      reg_write(CMD1_HI, 32'h0);
      expect_all(1, 1'b0, 0, ip(10, 1, 7, 1), 0, 0);
      wait_lookups();
      idle_cycles(50);

      // a STATUS read taken at each of the first edges of a core reset
      for (int delay = 0; delay < 8; delay++) begin
        fork
          reg_read(STATUS, data);
          begin
            idle_cycles(delay);
            core_reset_now();
          end
        join
        idle_cycles(8);
        core_reset_release();
        wait_clear();
      end

      // the first refusal after a core reset keeps its row and cause, on every path
      // by which the engine refuses
      for (int refusal = 0; refusal < 11; refusal++)
        first_refusal(refusal);
    endtask

    task first_refusal(int refusal);
      logic [15:0] groups [$];
      core_reset();
      wait_clear();
      set_tenant(3, 1'b1, 32'h2001_0db8, 1'b1, 14'd300, 1'b1, 14'd301);
      case (refusal)
        0: push_raw(raw_word(3'd0), '0);
        1: add_route(3, 1'b0, 0, ip(10, 0, 0, 0), 1);
        2: begin
          add_route(3, 1'b0, 8, ip(10, 0, 0, 0), 2);
          delete_route(3, 1'b0, 9, ip(10, 0, 0, 0));
        end
        3: delete_route(3, 1'b0, 16, ip(10, 1, 0, 0));
        4: begin
          add_route(3, 1'b0, 24, ip(10, 1, 2, 0), 4);
          delete_route(3, 1'b0, 16, ip(10, 1, 0, 0));
        end
        5: begin
          add_route(3, 1'b0, 24, ip(10, 1, 2, 0), 5);
          delete_route(3, 1'b0, 20, ip(10, 1, 0, 0));
        end
        6: begin
          add_route(3, 1'b0, 16, ip(10, 1, 0, 0), 6);
          delete_route(3, 1'b0, 24, ip(10, 1, 2, 0));
        end
        7: begin
          add_route(3, 1'b0, 24, ip(10, 1, 2, 0), 7);
          delete_route(3, 1'b0, 28, ip(10, 1, 2, 16));
        end
        8: begin
          add_route(3, 1'b0, 28, ip(10, 1, 2, 16), 8);
          delete_route(3, 1'b0, 28, ip(10, 1, 2, 32));
        end
        9: begin
          add_route(3, 1'b0, 23, ip(10, 1, 2, 0), 9);
          add_route(3, 1'b0, 24, ip(10, 1, 2, 0), 10);
          add_route(3, 1'b0, 24, ip(10, 1, 3, 0), 11);
          delete_route(3, 1'b0, 23, ip(10, 1, 2, 0));
        end
        default: begin
          same_bucket_groups(3, 1'b1, 16'h0c00, BUCKET_WAYS + 1, groups);
          for (int k = 0; k <= BUCKET_WAYS; k++)
            add_route(3, 1'b1, 16, {groups[k], 16'h0}, 14'(12 + k));
        end
      endcase
      check_error();
      expect_edges(3, 0, 32);
    endtask

    function logic [11:0] holding_index_address(int index);
      case (index)
        0: return CMD0_LO;
        1: return CMD0_HI;
        2: return CMD1_LO;
        default: return CMD1_HI;
      endcase
    endfunction

    // a second write waits while the first one's response is held
    task write_behind_held_response();
      logic [1:0] first;
      logic [1:0] second;
      bit         first_done;
      bit         second_taken;
      int         cycle;
      axi_drive_point();
      vif.s_axi_awvalid = 1'b1;
      vif.s_axi_awaddr = CMD1_LO;
      vif.s_axi_wvalid = 1'b1;
      vif.s_axi_wdata = 32'h1111_0000;
      vif.s_axi_wstrb = 4'hF;
      vif.s_axi_bready = 1'b0;
      do
        axi_sample_point();
      while (!(vif.s_axi_awready === 1'b1 && vif.s_axi_wready === 1'b1));
      axi_drive_point();
      vif.s_axi_wdata = 32'h2222_0000;
      axi_sample_point();
      if (vif.s_axi_bvalid !== 1'b1)
        bench_error("no write response in the cycle after the write");
      if (vif.s_axi_awready === 1'b1 || vif.s_axi_wready === 1'b1)
        bench_error("second write taken while the first response waits");
      for (int i = 0; i < 4; i++) begin
        axi_drive_point();
        axi_sample_point();
        if (vif.s_axi_awready === 1'b1 || vif.s_axi_wready === 1'b1)
          bench_error("second write taken while the first response waits");
        if (vif.s_axi_bvalid !== 1'b1)
          bench_error("write response dropped before bready");
      end
      axi_drive_point();
      vif.s_axi_bready = 1'b1;
      first_done = 1'b0;
      second_taken = 1'b0;
      cycle = 0;
      while (!second_taken) begin
        axi_sample_point();
        if (!first_done && vif.s_axi_bvalid === 1'b1) begin
          first = vif.s_axi_bresp;
          first_done = 1'b1;
        end
        if (vif.s_axi_awready === 1'b1 && vif.s_axi_wready === 1'b1)
          second_taken = 1'b1;
        axi_drive_point();
        if (second_taken) begin
          vif.s_axi_awvalid = 1'b0;
          vif.s_axi_wvalid = 1'b0;
        end
        cycle++;
        if (cycle > 20) begin
          bench_error("second write not taken after the first response");
          break;
        end
      end
      cycle = 0;
      do begin
        axi_sample_point();
        cycle++;
      end while (vif.s_axi_bvalid !== 1'b1 && cycle < 20);
      second = vif.s_axi_bresp;
      axi_drive_point();
      if (first !== OKAY || second !== OKAY)
        bench_error($sformatf("held writes answered %b and %b", first, second));
      holding[2] = 32'h2222_0000;
      holding_known[2] = 1'b1;
    endtask

    // a second read waits while the first one's data is held
    task read_behind_held_data();
      logic [31:0] first;
      logic [31:0] second;
      bit          second_taken;
      int          cycle;
      axi_drive_point();
      vif.s_axi_arvalid = 1'b1;
      vif.s_axi_araddr = ID;
      vif.s_axi_rready = 1'b0;
      do
        axi_sample_point();
      while (vif.s_axi_arready !== 1'b1);
      axi_drive_point();
      vif.s_axi_araddr = CMD1_LO;
      for (int i = 0; i < 5; i++) begin
        axi_sample_point();
        if (vif.s_axi_rvalid !== 1'b1)
          bench_error("read data not held until rready");
        if (vif.s_axi_arready === 1'b1)
          bench_error("second read taken while the first data waits");
        axi_drive_point();
      end
      vif.s_axi_rready = 1'b1;
      axi_sample_point();
      first = vif.s_axi_rdata;
      second_taken = vif.s_axi_arready === 1'b1;
      cycle = 0;
      while (!second_taken) begin
        axi_drive_point();
        axi_sample_point();
        second_taken = vif.s_axi_arready === 1'b1;
        cycle++;
        if (cycle > 20) begin
          bench_error("second read not taken after the first data");
          break;
        end
      end
      axi_drive_point();
      vif.s_axi_arvalid = 1'b0;
      cycle = 0;
      do begin
        axi_sample_point();
        cycle++;
      end while (vif.s_axi_rvalid !== 1'b1 && cycle < 20);
      second = vif.s_axi_rdata;
      axi_drive_point();
      if (first !== ID_VALUE || second !== holding[2])
        bench_error($sformatf("held reads returned %h and %h, expected %h and %h", first, second, ID_VALUE, holding[2]));
    endtask

    // axi: register map, SLVERR cases, ordering, back-pressure, a full buffer
    task test_axi();
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] status;
      logic [63:0] word;
      logic [3:0]  strobes [6];
      logic [11:0] unmapped [8];
      int          pushes;
      watchdog_edges = 20000;
      use_space('{8'd200}, '{16'h0a01}, '{32'hdead_beef});

      // register map after reset
      reg_read(ID, data);
      reg_read(STATUS, data);
      if (data[9:0] !== 10'h080)
        bench_error($sformatf("STATUS %h after reset", data));
      reg_read(ERROR, data);
      for (int i = 0; i < 4; i++)
        reg_read(holding_index_address(i), data);

      // holding registers, a held two-word command and its push
      reg_write(CMD0_LO, 32'hdead_beef);
      reg_read(CMD0_LO, data);
      reg_write(CMD1_LO, 32'h0123_4567);
      reg_read(CMD1_LO, data);
      word = tenant_word0(200, 1'b1, 32'h0);
      reg_write(CMD0_HI, word[63:32]);
      reg_read(CMD0_HI, data);
      reg_read(STATUS, data);
      reg_write(CMD1_LO, 32'h0);
      word = tenant_word1(1'b1, 14'd77, 1'b1, 14'd78);
      reg_write(CMD1_HI, word[63:32]);
      reg_read(CMD1_HI, data);
      wait_idle();
      expect_all(200, 1'b0, 0, ip(10, 1, 1, 1), 1, 77);
      expect_all(200, 1'b1, 32'hdead_beef, 32'h0a01_0000, 1, 78);
      wait_lookups();
      word = tenant_word1(1'b1, 14'd79, 1'b0, 14'd78);
      reg_write(CMD1_HI, word[63:32]);
      wait_idle();
      expect_all(200, 1'b0, 0, ip(10, 1, 1, 1), 1, 79);
      expect_all(200, 1'b1, 32'hdead_beef, 32'h0a01_0000, 0, 0);
      wait_lookups();

      // partial strobes
      strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};
      foreach (strobes[i]) begin
        reg_write(CMD0_LO, random_test(), strobes[i]);
        reg_read(CMD0_LO, data);
      end
      reg_write(CMD0_LO, ip(10, 1, 0, 0));
      word = route_word(OP_ADD, 200, 1'b0, 16, 14'd500, ip(10, 1, 0, 0));
      reg_write(CMD0_HI, word[63:32], 4'h7);
      reg_write(CMD0_HI, word[63:32], 4'hB);
      reg_read(STATUS, data);

      // read-only and unmapped registers
      reg_write(STATUS, 32'hFFFF_FFFF);
      reg_write(ERROR, 32'hFFFF_FFFF);
      reg_write(ID, 32'h0);
      reg_read(ID, data);
      reg_read(STATUS, data);
      reg_read(ERROR, data);
      unmapped = '{12'h00C, 12'h020, 12'h110, 12'h814, 12'hFFC, 12'h011, 12'h016, 12'h01F};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], word[63:32]);
        reg_read(unmapped[i], data);
      end
      reg_read(CMD0_LO, data);
      reg_read(CMD0_HI, data);
      reg_read(STATUS, data);

      // CMD1_HI without a two-word command in CMD0_HI
      reg_write(CMD0_HI, word[63:32]);
      reg_write(CMD1_HI, 32'h0);
      push_raw({3'd0, 61'h0}, '0);
      reg_write(CMD1_HI, 32'h0);
      for (int op = 4; op < 8; op++)
        push_raw({3'(op), 29'h0, ip(10, 1, 0, 0)}, '0);
      check_error();
      expect_all(200, 1'b0, 0, ip(10, 1, 9, 9), 3, 500);
      wait_lookups();

      // ordering of writes and reads
      for (int i = 0; i < 4; i++) begin
        reg_write(CMD1_LO, random_test());
        reg_read(CMD1_LO, data);
      end
      previous = holding[2];
      holding_racy = 1'b1;
      fork
        reg_write(CMD1_LO, 32'h7777_0000);
        reg_read(CMD1_LO, data);
      join
      holding_racy = 1'b0;
      if (data !== previous && data !== 32'h7777_0000)
        bench_error($sformatf("read beside a write of CMD1_LO returned %h, neither old %h nor new", data, previous));
      fork
        for (int i = 0; i < 6; i++)
          reg_write((i % 2 != 0) ? CMD1_LO : CMD0_LO, random_test());
        for (int i = 0; i < 6; i++)
          reg_read((i % 2 != 0) ? ID : STATUS, data);
      join
      reg_read(CMD0_LO, data);
      reg_read(CMD1_LO, data);
      add_route(200, 1'b0, 24, ip(10, 7, 1, 0), 501);
      reg_read(STATUS, data);
      if (!data[8])
        bench_error($sformatf("STATUS %h read after a push's response does not count the push", data));
      wait_idle();
      add_route(200, 1'b0, 24, ip(10, 7, 2, 0), 504);
      reg_read(STATUS, data, 0, 1'b1);
      if (!data[8])
        bench_error($sformatf("STATUS %h read one cycle after a push's response does not count the push", data));
      wait_idle();
      expect_all(200, 1'b0, 0, ip(10, 7, 2, 2), 4, 504);
      wait_lookups();

      // back-pressure and channels apart
      reg_write(CMD1_LO, 32'h0abc_0000, 4'hF, 0, 0, 6);
      reg_read(ID, data, 5);
      reg_read(CMD1_LO, data, 3);
      write_behind_held_response();
      read_behind_held_data();
      reg_write(CMD1_LO, 32'h0def_0000, 4'hF, 0, 3, 0);
      reg_read(CMD1_LO, data);
      reg_write(CMD1_LO, 32'h0fed_0000, 4'hF, 4, 0, 0);
      reg_read(CMD1_LO, data);
      word = route_word(OP_ADD, 200, 1'b0, 24, 14'd502, ip(10, 1, 5, 0));
      reg_write(CMD0_LO, word[31:0], 4'hF, 2, 0, 0);
      reg_write(CMD0_HI, word[63:32], 4'hF, 0, 2, 0);
      wait_idle();
      expect_all(200, 1'b0, 0, ip(10, 1, 5, 5), 4, 502);
      wait_lookups();

      // a full buffer: a /17 rewrite takes 16 slots, a push one write
      add_route(200, 1'b0, 17, ip(10, 1, 128, 0), 503);
      set_tenant(201, 1'b0, 32'h0, 1'b1, 14'd9, 1'b0, 14'd0);
      wait_idle();
      focus.delete();
      focus.push_back(make_route(1'b0, 201, 8, ip(10, 0, 0, 0)));
      focus.push_back(make_route(1'b0, 200, 24, ip(10, 1, 5, 0)));
      traffic_on(0);
      word = route_word(OP_ADD, 200, 1'b0, 17, 14'd0, ip(10, 1, 128, 0));
      reg_write(CMD0_LO, word[31:0]);
      pushes = 0;
      while (full_refusals == 0 && pushes < 600) begin
        int refused;
        logic [31:0] held;
        refused = full_refusals;
        status = 32'hFFFF_FFFF;
        if (model.pending_rows >= BUFFER_ROWS - 8)
          reg_read(STATUS, status);
        held = holding[1];
        reg_write(CMD0_HI, {word[63:46], 14'(600 + pushes)});
        pushes++;
        if (full_refusals != refused) begin
          if (status[7:0] >= 1)
            bench_error($sformatf("push refused although STATUS %h, read just before it, showed a free row", status));
          reg_read(CMD0_HI, data);
          if (data !== held)
            bench_error("refused push changed CMD0_HI");
        end
      end
      if (full_refusals == 0)
        bench_error($sformatf("the command buffer never filled in %0d pushes", pushes));
      reg_write(CMD1_HI, 32'h0);
      $display("axi: buffer full after %0d pushes", pushes);
      traffic_off();
      focus.delete();
    endtask

    // updates under full load, at every level
    task test_updates();
      longint fewest;
      longint total;
      int     lengths [9];
      logic [31:0] keys [9];
      watchdog_edges = 25000;
      use_space('{8'd4, 8'd9, 8'd130}, '{16'h0a01, 16'h0a02, 16'h0a03, 16'hc0a8, 16'hab02, 16'hab03},
                '{32'h2001_0db8, 32'h2400_cb00});
      set_space_tenants();
      fill_table(30, 10);
      traffic_on(0);
      idle_cycles(20);
      for (int p = 0; p < 4; p++) begin
        lost[p] = 0;
        unoffered[p] = 0;
      end
      counting_lost = 1'b1;

      // each level added and deleted in turn
      lengths = '{8, 15, 16, 16, 20, 24, 28, 32, 0};
      keys[0] = ip(10, 0, 0, 0);
      keys[1] = ip(10, 2, 0, 0);
      keys[2] = ip(10, 3, 0, 0);
      keys[3] = ip(10, 1, 0, 0);
      keys[4] = ip(10, 1, 16, 0);
      keys[5] = ip(10, 1, 2, 0);
      keys[6] = ip(10, 1, 2, 16);
      keys[7] = ip(10, 1, 2, 33);
      keys[8] = 32'h0;
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 9; i++) begin
          bit added;
          add_if_fits(make_route(i == 8, 9, lengths[i], keys[i]), 14'(700 + 10 * round + i), added);
          if (i % 3 == 2)
            wait_idle();
        end
        wait_idle();
        for (int i = 8; i >= 0; i--) begin
          if (model.route_present(make_route(i == 8, 9, lengths[i], keys[i])))
            delete_route(9, i == 8, lengths[i], keys[i], round);
          if (i % 3 == 0)
            wait_idle();
        end
        wait_idle();
      end

      // a random mix
      for (int i = 0; i < 60; i++) begin
        random_command();
        if (i % 6 == 5)
          wait_idle();
      end
      wait_idle();
      counting_lost = 1'b0;

      fewest = lost[0];
      total = 0;
      for (int p = 0; p < 4; p++) begin
        total += lost[p];
        if (lost[p] < fewest)
          fewest = lost[p];
      end
      $display("updates: lookups lost per cluster %0d %0d %0d %0d, even share %0.2f, margin %0d",
               lost[0], lost[1], lost[2], lost[3], real'(total) / 4.0, SHARE_MARGIN);
      if (fewest == 0)
        bench_error("updates: no write slot reached the pipes");
      else
        $display("FIGURE lookups_lost_per_row %0.3f", real'(total) / real'(fewest));

      // read slots shared out by turns
      for (int p = 0; p < 4; p++) begin
        if (unoffered[p] != 0)
          bench_error($sformatf("updates: cluster %0d offered no request in %0d cycles, so the turns were not checked",
                                p, unoffered[p]));
        else if (4 * lost[p] > total + 4 * SHARE_MARGIN)
          bench_error($sformatf("updates: cluster %0d lost %0d lookups, over its even share %0.2f by more than %0d",
                                p, lost[p], real'(total) / 4.0, SHARE_MARGIN));
      end
    endtask

    // review cases
    task test_review();
      logic [31:0] root;
      logic [31:0] other;
      watchdog_edges = 25000;
      root = 32'h2001_0db8;
      other = 32'h2400_cb00;
      use_space('{8'd9}, '{16'h0a05}, '{root});
      set_tenant(9, 1'b0, 32'h0, 1'b1, 14'd900, 1'b0, 14'd0);
      review_short_table();

      // a shorter route over an existing pivot, through both levels
      add_route(9, 1'b0, 24, ip(10, 1, 2, 0), 101);
      add_route(9, 1'b0, 16, ip(10, 1, 0, 0), 102);
      add_route(9, 1'b0, 28, ip(10, 3, 2, 16), 103);
      add_route(9, 1'b0, 20, ip(10, 3, 0, 0), 104);
      wait_idle();
      expect_all(9, 1'b0, 0, ip(10, 1, 2, 9), 4, 101);
      expect_all(9, 1'b0, 0, ip(10, 1, 2, 255), 4, 101);
      expect_all(9, 1'b0, 0, ip(10, 1, 3, 1), 3, 102);
      expect_all(9, 1'b0, 0, ip(10, 2, 0, 1), 1, 900);
      expect_all(9, 1'b0, 0, ip(10, 3, 2, 17), 5, 103);
      expect_all(9, 1'b0, 0, ip(10, 3, 2, 1), 4, 104);
      expect_all(9, 1'b0, 0, ip(10, 3, 15, 255), 4, 104);
      expect_all(9, 1'b0, 0, ip(10, 3, 16, 0), 1, 900);
      wait_lookups();
      add_route(9, 1'b0, 28, ip(10, 1, 2, 16), 105);
      add_route(9, 1'b0, 20, ip(10, 1, 0, 0), 106);
      wait_idle();
      expect_all(9, 1'b0, 0, ip(10, 1, 2, 17), 5, 105);
      expect_all(9, 1'b0, 0, ip(10, 1, 2, 1), 4, 101);
      expect_all(9, 1'b0, 0, ip(10, 1, 3, 1), 4, 106);
      expect_all(9, 1'b0, 0, ip(10, 1, 16, 1), 3, 102);
      wait_lookups();

      // deletes with and without a cover
      delete_route(9, 1'b0, 20, ip(10, 3, 0, 0));
      delete_route(9, 1'b0, 24, ip(10, 1, 2, 0));
      wait_idle();
      expect_all(9, 1'b0, 0, ip(10, 3, 2, 1), 1, 900);
      expect_all(9, 1'b0, 0, ip(10, 3, 2, 17), 5, 103);
      expect_all(9, 1'b0, 0, ip(10, 1, 2, 1), 4, 106);
      expect_all(9, 1'b0, 0, ip(10, 1, 2, 17), 5, 105);
      wait_lookups();
      delete_route(9, 1'b0, 16, ip(10, 1, 0, 0));
      delete_route(9, 1'b0, 28, ip(10, 3, 2, 16));
      wait_idle();
      expect_all(9, 1'b0, 0, ip(10, 1, 16, 1), 1, 900);
      expect_all(9, 1'b0, 0, ip(10, 1, 3, 1), 4, 106);
      expect_all(9, 1'b0, 0, ip(10, 3, 2, 17), 1, 900);
      wait_lookups();

      // the IPv6 root route and the default, alone and together
      set_tenant(7, 1'b1, root, 1'b0, 14'd0, 1'b0, 14'd0);
      add_route(7, 1'b1, 0, 32'h0, 2);
      wait_idle();
      expect_all(7, 1'b1, root, 32'h0005_0000, 2, 2);
      expect_all(7, 1'b1, other, 32'h0000_0000, 0, 0);
      wait_lookups();
      delete_route(7, 1'b1, 0, 32'h0);
      set_tenant(7, 1'b1, root, 1'b0, 14'd0, 1'b1, 14'd1);
      wait_idle();
      expect_all(7, 1'b1, root, 32'h0005_0000, 1, 1);
      expect_all(7, 1'b1, other, 32'h0000_0000, 1, 1);
      wait_lookups();
      add_route(7, 1'b1, 0, 32'h0, 2);
      wait_idle();
      expect_all(7, 1'b1, root, 32'h0005_0000, 2, 2);
      expect_all(7, 1'b1, other, 32'h0000_0000, 1, 1);
      wait_lookups();

      // a multi-row add streamed through lookups
      add_route(9, 1'b0, 16, ip(10, 5, 0, 0), 50);
      add_route(9, 1'b0, 24, ip(10, 5, 40, 0), 51);
      add_route(9, 1'b0, 25, ip(10, 5, 33, 128), 52);
      add_route(9, 1'b0, 26, ip(10, 5, 60, 64), 53);
      wait_idle();
      focus.delete();
      focus.push_back(make_route(1'b0, 9, 18, ip(10, 5, 0, 0)));
      focus.push_back(make_route(1'b0, 9, 19, ip(10, 5, 32, 0)));
      focus.push_back(make_route(1'b0, 9, 24, ip(10, 5, 33, 0)));
      focus.push_back(make_route(1'b0, 9, 24, ip(10, 5, 60, 0)));
      traffic_on(0);
      idle_cycles(20);
      add_route(9, 1'b0, 19, ip(10, 5, 32, 0), 54);
      wait_idle();
      add_route(9, 1'b0, 27, ip(10, 5, 33, 0), 55);
      wait_idle();
      delete_route(9, 1'b0, 19, ip(10, 5, 32, 0));
      wait_idle();
      add_route(9, 1'b0, 19, ip(10, 5, 32, 0), 56);
      add_route(9, 1'b0, 19, ip(10, 5, 32, 0), 57);
      wait_idle();
      traffic_off();
      focus.delete();
      wait_lookups();
      expect_all(9, 1'b0, 0, ip(10, 5, 56, 1), 4, 57);
      expect_all(9, 1'b0, 0, ip(10, 5, 40, 1), 4, 51);
      expect_all(9, 1'b0, 0, ip(10, 5, 33, 200), 5, 52);
      expect_all(9, 1'b0, 0, ip(10, 5, 33, 3), 5, 55);
      expect_all(9, 1'b0, 0, ip(10, 5, 33, 64), 4, 57);
      expect_all(9, 1'b0, 0, ip(10, 5, 60, 65), 5, 53);
      wait_lookups();

      // replacing a route at every level
      set_tenant(11, 1'b1, root, 1'b1, 14'd1100, 1'b1, 14'd1101);
      add_route(11, 1'b0, 8, ip(10, 0, 0, 0), 1);
      add_route(11, 1'b0, 16, ip(10, 1, 0, 0), 2);
      add_route(11, 1'b0, 16, ip(10, 2, 0, 0), 3);
      add_route(11, 1'b0, 20, ip(10, 2, 0, 0), 4);
      add_route(11, 1'b0, 24, ip(10, 2, 3, 0), 5);
      add_route(11, 1'b0, 28, ip(10, 2, 3, 16), 6);
      add_route(11, 1'b0, 32, ip(10, 2, 3, 7), 7);
      add_route(11, 1'b1, 0, 32'h0, 8);
      add_route(11, 1'b1, 32, 32'hab02_0304, 9);
      wait_idle();
      add_route(11, 1'b0, 8, ip(10, 0, 0, 0), 11);
      add_route(11, 1'b0, 16, ip(10, 1, 0, 0), 12);
      add_route(11, 1'b0, 16, ip(10, 2, 0, 0), 13);
      add_route(11, 1'b0, 20, ip(10, 2, 0, 0), 14);
      add_route(11, 1'b0, 24, ip(10, 2, 3, 0), 15);
      wait_idle();
      add_route(11, 1'b0, 28, ip(10, 2, 3, 16), 16);
      add_route(11, 1'b0, 32, ip(10, 2, 3, 7), 17);
      add_route(11, 1'b1, 0, 32'h0, 18);
      add_route(11, 1'b1, 32, 32'hab02_0304, 19);
      wait_idle();
      expect_all(11, 1'b0, 0, ip(10, 9, 0, 1), 2, 11);
      expect_all(11, 1'b0, 0, ip(10, 1, 0, 1), 3, 12);
      expect_all(11, 1'b0, 0, ip(10, 2, 200, 1), 3, 13);
      expect_all(11, 1'b0, 0, ip(10, 2, 9, 1), 4, 14);
      expect_all(11, 1'b0, 0, ip(10, 2, 3, 1), 4, 15);
      expect_all(11, 1'b0, 0, ip(10, 2, 3, 17), 5, 16);
      expect_all(11, 1'b0, 0, ip(10, 2, 3, 7), 5, 17);
      expect_all(11, 1'b1, root, 32'h1234_0000, 2, 18);
      expect_all(11, 1'b1, root, 32'hab02_0304, 5, 19);
      wait_lookups();

      // a short route replaced and deleted
      add_route(12, 1'b0, 8, ip(10, 0, 0, 0), 21);
      set_tenant(12, 1'b0, 32'h0, 1'b1, 14'd1200, 1'b0, 14'd0);
      wait_idle();
      expect_all(12, 1'b0, 0, ip(10, 7, 7, 7), 2, 21);
      wait_lookups();
      add_route(12, 1'b0, 8, ip(10, 0, 0, 0), 22);
      wait_idle();
      expect_all(12, 1'b0, 0, ip(10, 7, 7, 7), 2, 22);
      wait_lookups();
      delete_route(12, 1'b0, 8, ip(10, 0, 0, 0));
      wait_idle();
      expect_all(12, 1'b0, 0, ip(10, 7, 7, 7), 1, 1200);
      wait_lookups();

      // a deleted /24 beside a /25 under the same /16
      add_route(12, 1'b0, 16, ip(10, 1, 0, 0), 31);
      add_route(12, 1'b0, 25, ip(10, 1, 2, 128), 33);
      add_route(12, 1'b0, 24, ip(10, 1, 3, 0), 32);
      wait_idle();
      delete_route(12, 1'b0, 24, ip(10, 1, 3, 0));
      wait_idle();
      expect_all(12, 1'b0, 0, ip(10, 1, 2, 200), 5, 33);
      expect_all(12, 1'b0, 0, ip(10, 1, 3, 1), 3, 31);
      expect_all(12, 1'b0, 0, ip(10, 1, 2, 1), 3, 31);
      wait_lookups();

      // refusals leave the tables as they are
      review_refusals();
    endtask

    // bucket keys of one tenant and family that hash to the same bucket
    task same_bucket_groups(logic [7:0] tenant, logic family, logic [15:0] start, int count,
                            output logic [15:0] groups [$]);
      logic [7:0] bucket;
      groups.delete();
      bucket = bucket_of(family, tenant, start);
      for (int k = 0; k < 65536 && groups.size() < count; k++) begin
        logic [15:0] candidate;
        candidate = start + 16'(k);
        if (bucket_of(family, tenant, candidate) == bucket && model.count_of_way({family, tenant, candidate}) == 0)
          groups.push_back(candidate);
      end
    endtask

    task review_refusals();
      logic [15:0] groups [$];
      int          group;
      bit          added;

      // no free level-24 chunk
      group = 'h6400;
      while (model.level24_chunks < CHUNKS_PER_LEVEL) begin
        add_if_fits(make_route(1'b0, 13, 24, {16'(group), 8'd1, 8'd0}), 14'(group), added);
        group++;
      end
      wait_idle();
      expect_refusal(make_route(1'b0, 13, 24, ip(10, 200, 1, 0)), CAUSE_LEVEL24);

      // no free level-32 chunk
      for (int k = 2; model.level32_chunks < CHUNKS_PER_LEVEL; k++)
        add_if_fits(make_route(1'b0, 13, 28, {16'h6400, 8'(k), 8'd16}), 14'(k), added);
      wait_idle();
      expect_refusal(make_route(1'b0, 13, 28, ip(100, 0, 250, 16)), CAUSE_LEVEL32);

      // a full bucket
      same_bucket_groups(14, 1'b0, 16'h0b00, 4, groups);
      for (int k = 0; model.bucket_groups[bucket_of(1'b0, 14, groups[0])] < BUCKET_WAYS; k++)
        add_route(14, 1'b0, 16, {groups[k], 16'h0}, 14'(1400 + k));
      wait_idle();
      group = 0;
      while (model.count_of_way({1'b0, 8'd14, groups[group]}) != 0)
        group++;
      expect_refusal(make_route(1'b0, 14, 16, {groups[group], 16'h0}), CAUSE_BUCKET);
      expect_bucket(bucket_of(1'b0, 14, groups[0]));

      // a full short table
      for (int k = 1; model.short_used < SHORT_ENTRIES; k++)
        add_if_fits(make_route(1'b0, 15, 15, {8'd172, 7'(k), 17'h0}), 14'(1500 + k), added);
      wait_idle();
      expect_refusal(make_route(1'b0, 15, 12, ip(173, 240, 0, 0)), CAUSE_SHORT);
      expect_refusal(make_route(1'b1, 15, 0, 32'h0), CAUSE_SHORT);

      // every short entry answers, the last ones written included
      expect_edges(-1, 0, 15);

      check_error();
      $display("review: refusals as expected, ERROR count %0d", model.error.count);
    endtask

    // every route of a tenant (-1 for all) and the lengths named, probed on every pipe
    // inside, inside with the first bit below the prefix flipped, and just outside it
    // with the last prefix bit flipped, each expected as the model has it
    task expect_edges(int tenant, int shortest, int longest);
      foreach (model.route_list[i]) begin
        route_t      route;
        int          length;
        logic [31:0] probes [$];
        route = model.route_list[i];
        length = int'(route.length);
        if ((tenant < 0 || int'(route.tenant) == tenant) && length >= shortest && length <= longest) begin
          probes.push_back(route.key | (random_test() & ~prefix_mask(length)));
          if (length < 32)
            probes.push_back((route.key | (random_test() & ~prefix_mask(length))) ^ (32'h8000_0000 >> length));
          if (length > 0)
            probes.push_back(route.key ^ (32'h8000_0000 >> (length - 1)) ^ (random_test() & ~prefix_mask(length)));
          foreach (probes[k])
            expect_model(route.tenant, route.family, model.tenants[route.tenant].root, probes[k]);
        end
      end
      wait_lookups();
    endtask

    // on every pipe, expected as the model has it, so only with no command pending
    task expect_model(logic [7:0] tenant, logic family, logic [31:0] root, logic [31:0] key);
      for (int p = 0; p < 4; p++) begin
        logic [127:0] address;
        result_t      expected;
        address = random_address(family, root, key);
        expected = model.lookup(tenant, family, address);
        lookup(p, tenant, family, address, 1'b1, expected.level, expected.nexthop);
      end
    endtask

    // every route held in the bucket, whichever way it took
    task expect_bucket(logic [7:0] bucket);
      foreach (model.route_list[i]) begin
        route_t route;
        route = model.route_list[i];
        if (route.length >= 16 && bucket_of(route.family, route.tenant, route.key[31:16]) == bucket)
          expect_model(route.tenant, route.family, model.tenants[route.tenant].root,
                       route.key | (random_test() & ~prefix_mask(int'(route.length))));
      end
      wait_lookups();
    endtask

    // The short table is filled three times from empty with nested routes of both
    // families, so that every entry holds each family and several lengths and in turn
    // is the longest hit and its group's winner. The strides were picked for that.
    task review_short_table();
      logic [31:0] v4_key;
      logic [31:0] v6_key;
      int          stride [3];
      int          offset [3];
      route_t      routes [$];
      v4_key = 32'hAC16_8A5A;
      v6_key = 32'hB5C3_6E21;
      stride = '{9, 11, 1};
      offset = '{1, 11, 7};
      set_tenant(16, 1'b1, 32'h2001_0db8, 1'b1, 14'd1600, 1'b1, 14'd1601);
      if (model.short_used != 0)
        bench_error("review: bench setup found the short table in use");
      for (int fill = 0; fill < 3; fill++) begin
        routes.delete();
        for (int i = 0; i < SHORT_ENTRIES; i++) begin
          logic        family;
          int          length;
          logic [31:0] key;
          family = 1'((i + fill) % 2);
          length = (i / 2 * stride[fill] + offset[fill]) % 16;
          key = family ? v6_key : v4_key;
          if (!family && length == 0) begin
            length = 15;
            key = v4_key ^ 32'h0002_0000;
          end
          routes.push_back(make_route(family, 16, length, key));
          add_route(16, family, length, key, 14'(1610 + 32 * fill + i));
          if (i % 8 == 7)
            wait_idle();
        end
        wait_idle();
        expect_edges(16, 0, 15);
        for (int i = routes.size() - 1; i >= 0; i--) begin
          delete_route(16, routes[i].family, int'(routes[i].length), routes[i].key);
          if (i % 8 == 0)
            wait_idle();
        end
        wait_idle();
      end
      expect_model(16, 1'b0, 0, v4_key);
      expect_model(16, 1'b1, 32'h2001_0db8, v6_key);
      wait_lookups();
    endtask

    // the route must be refused for the cause and change no lookup
    task expect_refusal(route_t route, int cause);
      logic [7:0]  causes;
      logic [127:0] address;
      result_t     previous;
      causes = model.add_causes(route);
      if (!causes[cause])
        bench_error($sformatf("bench setup: route is not refused for cause %0d (causes %b)", cause, causes));
      address = random_address(route.family, model.tenants[route.tenant].root, route.key);
      previous = model.lookup(route.tenant, route.family, address);
      add_route(route.tenant, route.family, int'(route.length), route.key, 14'h3ABC);
      wait_idle();
      for (int p = 0; p < 4; p++)
        lookup(p, route.tenant, route.family, address, 1'b1, previous.level, previous.nexthop);
      wait_lookups();
    endtask

    // deletes every route of the tenants and lengths named, under traffic
    task delete_routes(logic [7:0] tenant, int shortest, int longest, logic [15:0] first_group,
                       logic [15:0] last_group);
      route_t victims [$];

      // longest first, and in table order within a length, because a sort leaves
      // the order of equal keys open
      for (int length = longest; length >= shortest; length--)
        foreach (model.route_list[i]) begin
          route_t route;
          route = model.route_list[i];
          if (route.tenant == tenant && int'(route.length) == length &&
              route.key[31:16] >= first_group && route.key[31:16] <= last_group)
            victims.push_back(route);
        end

      foreach (victims[i]) begin
        delete_route(victims[i].tenant, victims[i].family, int'(victims[i].length), victims[i].key, below(2));
        if (i % 6 == 5)
          wait_idle();
      end
      wait_idle();
    endtask

    // The level is filled with one route per chunk, then each route in turn is deleted and
    // a route in a new place must take the chunk that it freed, the only free one. Level-32
    // chunks hang under one level-24 chunk, with their parents spread over its groups and
    // lanes, and that chunk is swept entry by entry after each step.
    task rotate_chunks(bit level32);
      route_t held [CHUNKS_PER_LEVEL];
      bit     added;
      set_tenant(22, 1'b0, 32'h0, 1'b1, 14'd2200, 1'b0, 14'd0);
      if (level32)
        add_route(22, 1'b0, 16, ip(50, 32, 0, 0), 14'd2216);
      for (int k = 0; k < CHUNKS_PER_LEVEL; k++) begin
        if (level32)
          held[k] = make_route(1'b0, 22, 28, {16'h3220, 8'(k * 17 + 5), 8'h20});
        else
          held[k] = make_route(1'b0, 22, 24, {16'h3000 + 16'(k), 8'(k * 16 + 3), 8'h00});
        add_if_fits(held[k], 14'(2300 + k), added);
        if (k % 8 == 7)
          wait_idle();
      end
      wait_idle();
      if ((level32 ? model.level32_chunks : model.level24_chunks) != CHUNKS_PER_LEVEL)
        bench_error("chunks: bench setup did not fill the level");

      for (int i = 0; i < CHUNKS_PER_LEVEL; i++) begin
        route_t fresh;
        delete_route(22, 1'b0, int'(held[i].length), held[i].key);
        if (level32)
          fresh = make_route(1'b0, 22, 28, {16'h3220, 8'(i * 17 + 13), 8'h40});
        else
          fresh = make_route(1'b0, 22, 24, {16'h3100 + 16'(i), 8'(i * 16 + 11), 8'h00});
        wait_idle();
        add_if_fits(fresh, 14'(2400 + i), added);
        if (!added)
          bench_error("chunks: bench setup found no free chunk");
        wait_idle();
        expect_model(22, 1'b0, 0, held[i].key | 32'h5);
        expect_model(22, 1'b0, 0, fresh.key | 32'h5);
        if (level32)
          for (int entry = 0; entry < 256; entry++)
            lookup(entry % 4, 22, 1'b0, v4({16'h3220, 8'(entry), 8'(random_test())}), 1'b0);
        wait_lookups();
        held[i] = fresh;
      end

      for (int k = 0; k < CHUNKS_PER_LEVEL; k++) begin
        delete_route(22, 1'b0, int'(held[k].length), held[k].key);
        if (k % 8 == 7)
          wait_idle();
      end
      if (level32)
        delete_route(22, 1'b0, 16, ip(50, 32, 0, 0));
      wait_idle();
      if (model.level24_chunks != 0 || model.level32_chunks != 0)
        bench_error("chunks: bench setup left chunks in use");
    endtask

    // Every level-32 chunk is given a parent entry at offset 9 of its level-24 bitmap group,
    // under two /16s. A third /16's chunk is then filled and partly rewritten, and its entries
    // at that offset, which are no parent, must answer with their own routes.
    task share_parent_offset();
      logic [15:0] parents [2];
      logic [15:0] other;
      bit          added;
      parents = '{16'h3400, 16'h3401};
      other = 16'h3402;
      set_tenant(23, 1'b0, 32'h0, 1'b1, 14'd2500, 1'b0, 14'd0);
      if (model.level32_chunks != 0)
        bench_error("chunks: bench setup found level-32 chunks in use");
      foreach (parents[i]) begin
        add_route(23, 1'b0, 16, {parents[i], 16'h0}, 14'(2510 + i));
        for (int group = 0; group < 8; group++)
          add_if_fits(make_route(1'b0, 23, 28, {parents[i], 8'(32 * group + 9), 8'h50}),
                      14'(2520 + 8 * i + group), added);
        wait_idle();
      end
      if (model.level32_chunks != CHUNKS_PER_LEVEL)
        bench_error("chunks: bench setup did not fill level 32");

      // a new chunk filled from its /16, then rows rewritten around the offset
      add_route(23, 1'b0, 16, {other, 16'h0}, 14'd2540);
      add_route(23, 1'b0, 24, {other, 8'd41, 8'h00}, 14'd2541);
      wait_idle();
      sweep_offset(23, other, 9);
      add_route(23, 1'b0, 20, {other, 8'd64, 8'h00}, 14'd2542);
      add_route(23, 1'b0, 24, {other, 8'd233, 8'h00}, 14'd2543);
      add_route(23, 1'b0, 24, {other, 8'd136, 8'h00}, 14'd2544);
      wait_idle();
      sweep_offset(23, other, 9);
      foreach (parents[i])
        sweep_offset(23, parents[i], 9);

      delete_routes(23, 16, 32, parents[0], other);
      if (model.level24_chunks != 0 || model.level32_chunks != 0)
        bench_error("chunks: bench setup left chunks in use");
    endtask

    // entries at one offset of every bitmap group of a /16, and their neighbours
    task sweep_offset(logic [7:0] tenant, logic [15:0] group16, int offset);
      for (int group = 0; group < 8; group++)
        for (int entry = 32 * group + offset - 1; entry <= 32 * group + offset + 1; entry++)
          expect_model(tenant, 1'b0, 0, {group16, 8'(entry), 8'(random_test())});
      wait_lookups();
    endtask

    // chunks: filled, refused, released and reused at both levels, then deletes and their covers
    task test_chunks();
      bit          added;
      logic [15:0] base;
      watchdog_edges = 40000;
      use_space('{8'd20, 8'd21}, '{16'h0a01, 16'h0a02}, '{32'h2001_0db8});
      set_tenant(20, 1'b0, 32'h0, 1'b1, 14'd2000, 1'b0, 14'd0);
      set_tenant(21, 1'b1, 32'h2001_0db8, 1'b0, 14'd0, 1'b1, 14'd2100);
      miss_percent = 5;
      traffic_on(20);

      // level 24, three rounds
      for (int round = 0; round < 3; round++) begin
        int k;
        base = 16'h1400 + 16'(round * 16'h0100);
        k = 0;
        while (model.level24_chunks < CHUNKS_PER_LEVEL && k < 200) begin
          logic [7:0]  tenant;
          logic        family;
          logic [15:0] group;
          tenant = (k % 3 == 0) ? 8'd21 : 8'd20;
          family = tenant == 21;
          group = base + 16'(k / 2);
          case (k % 4)
            0: add_if_fits(make_route(family, tenant, 24, {group, 8'(k), 8'h0}), 14'(k), added);
            1: add_if_fits(make_route(family, tenant, 20, {group, 8'h30, 8'h0}), 14'(k), added);
            2: add_if_fits(make_route(family, tenant, 16, {group, 16'h0}), 14'(k), added);
            default: add_if_fits(make_route(family, tenant, 30, {group, 8'(k), 8'h44}), 14'(k), added);
          endcase
          k++;
          if (k % 8 == 0)
            wait_idle();
        end
        wait_idle();
        expect_refusal(make_route(1'b0, 20, 24, {base + 16'h00F0, 16'h0100}), CAUSE_LEVEL24);
        delete_routes(20, 17, 32, base, base + 16'h00FF);
        delete_routes(21, 17, 32, base, base + 16'h007F);
        if (model.level24_chunks >= CHUNKS_PER_LEVEL)
          bench_error("chunks: bench setup released no level-24 chunk");
        add_route(20, 1'b0, 24, {base + 16'h00F0, 16'h0100}, 14'(round + 1));
        wait_idle();
        expect_all(20, 1'b0, 0, {base + 16'h00F0, 16'h0101}, 4, 14'(round + 1));
        wait_lookups();
        delete_routes(21, 16, 32, base, base + 16'h00FF);
        delete_routes(20, 16, 32, base, base + 16'h00FF);
        if (model.level24_chunks != 0 || model.level32_chunks != 0)
          bench_error("chunks: bench setup left chunks in use");
      end

      // every chunk in turn as the only free one
      rotate_chunks(1'b0);
      rotate_chunks(1'b1);
      share_parent_offset();

      // level 32, two rounds under a few level-24 entries
      add_route(20, 1'b0, 16, ip(10, 1, 0, 0), 300);
      add_route(20, 1'b0, 20, ip(10, 1, 0, 0), 301);
      for (int round = 0; round < 2; round++) begin
        int k;
        k = 0;
        while (model.level32_chunks < CHUNKS_PER_LEVEL && k < 100) begin
          add_if_fits(make_route(1'b0, 20, 25 + k % 8, {16'h0a01, 8'(k + 16 * round), 8'(k * 16)}), 14'(400 + k),
                      added);
          k++;
          if (k % 8 == 0)
            wait_idle();
        end
        wait_idle();
        expect_refusal(make_route(1'b0, 20, 28, ip(10, 1, 250, 16)), CAUSE_LEVEL32);
        delete_routes(20, 25, 32, 16'h0a01, 16'h0a01);
        add_route(20, 1'b0, 28, ip(10, 1, 250, 16), 14'(500 + round));
        wait_idle();
        expect_all(20, 1'b0, 0, ip(10, 1, 250, 17), 5, 14'(500 + round));
        expect_all(20, 1'b0, 0, ip(10, 1, 250, 1), 3, 300);
        wait_lookups();
        delete_routes(20, 25, 32, 16'h0a01, 16'h0a01);
      end

      // each delete falls to its cover
      traffic_on(10);
      add_route(20, 1'b0, 8, ip(10, 0, 0, 0), 6);
      add_route(20, 1'b0, 24, ip(10, 1, 2, 0), 3);
      add_route(20, 1'b0, 28, ip(10, 1, 2, 16), 4);
      add_route(20, 1'b0, 30, ip(10, 1, 2, 16), 5);
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 17), 5, 5);
      delete_route(20, 1'b0, 30, ip(10, 1, 2, 16));
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 17), 5, 4);
      delete_route(20, 1'b0, 28, ip(10, 1, 2, 16));
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 17), 4, 3);
      delete_route(20, 1'b0, 24, ip(10, 1, 2, 0));
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 17), 4, 301);
      delete_route(20, 1'b0, 20, ip(10, 1, 0, 0));
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 17), 3, 300);
      delete_route(20, 1'b0, 16, ip(10, 1, 0, 0), 0);
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 17), 2, 6);
      add_route(20, 1'b0, 16, ip(10, 1, 0, 0), 310);
      add_route(20, 1'b0, 24, ip(10, 1, 2, 0), 311);
      wait_idle();
      delete_route(20, 1'b0, 16, ip(10, 1, 0, 0), 1);
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 9, 1), 2, 6);
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 1), 4, 311);
      delete_route(20, 1'b0, 24, ip(10, 1, 2, 0), 1);
      delete_route(20, 1'b0, 8, ip(10, 0, 0, 0));
      wait_idle();
      expect_all(20, 1'b0, 0, ip(10, 1, 2, 1), 1, 2000);

      // the same under an IPv6 root route
      add_route(21, 1'b1, 0, 32'h0, 20);
      add_route(21, 1'b1, 16, 32'hab02_0000, 21);
      add_route(21, 1'b1, 32, 32'hab02_0304, 22);
      wait_idle();
      delete_route(21, 1'b1, 16, 32'hab02_0000);
      wait_idle();
      expect_all(21, 1'b1, 32'h2001_0db8, 32'hab02_0305, 2, 20);
      expect_all(21, 1'b1, 32'h2001_0db8, 32'hab02_0304, 5, 22);
      delete_route(21, 1'b1, 32, 32'hab02_0304);
      delete_route(21, 1'b1, 0, 32'h0);
      wait_idle();
      expect_all(21, 1'b1, 32'h2001_0db8, 32'hab02_0304, 1, 2100);
      wait_lookups();

      // deletes that are refused
      delete_route(20, 1'b0, 24, ip(10, 99, 1, 0));
      delete_route(20, 1'b0, 0, ip(10, 0, 0, 0));
      delete_route(20, 1'b0, 40, ip(10, 0, 0, 0));
      delete_route(21, 1'b1, 33, 32'h0);
      check_error();
      traffic_off();
    endtask

    // tenants: tenant and family corners
    task test_tenants();
      logic [31:0] root;
      logic [31:0] other;
      logic [7:0]  tenants [6];
      watchdog_edges = 25000;
      root = 32'h2001_0db8;
      other = 32'h2400_cb00;
      tenants = '{8'd0, 8'd1, 8'd127, 8'd128, 8'd254, 8'd255};
      use_space('{8'd0, 8'd1, 8'd127, 8'd128, 8'd254, 8'd255}, '{16'h0a01, 16'h0a02}, '{root, other});

      // each tenant row field alone
      set_tenant(0, 1'b1, root, 1'b1, 14'd0, 1'b0, 14'd5);
      set_tenant(255, 1'b1, 32'hffff_ffff, 1'b0, 14'd7, 1'b1, 14'h3fff);
      set_tenant(127, 1'b0, root, 1'b1, 14'd127, 1'b1, 14'd1127);
      set_tenant(128, 1'b1, other, 1'b0, 14'h1234, 1'b0, 14'h2345);
      set_tenant(254, 1'b0, 32'h0, 1'b1, 14'h3fff, 1'b0, 14'd0);
      wait_idle();
      expect_all(0, 1'b0, 0, ip(1, 2, 3, 4), 1, 0);
      expect_all(0, 1'b1, root, 32'h1, 0, 0);
      expect_all(255, 1'b0, 0, ip(1, 2, 3, 4), 0, 0);
      expect_all(255, 1'b1, 32'hffff_ffff, 32'h1, 1, 14'h3fff);
      expect_all(255, 1'b1, root, 32'h1, 1, 14'h3fff);
      expect_all(127, 1'b1, root, 32'h1, 1, 1127);
      expect_all(128, 1'b0, 0, ip(1, 2, 3, 4), 0, 0);
      expect_all(128, 1'b1, other, 32'h1, 0, 0);
      expect_all(254, 1'b0, 0, ip(1, 2, 3, 4), 1, 14'h3fff);
      expect_all(1, 1'b0, 0, ip(1, 2, 3, 4), 0, 0);
      expect_all(1, 1'b1, 32'h0, 32'h0, 0, 0);
      wait_lookups();

      // one route set in several tenants and both families
      for (int i = 0; i < 6; i++) begin
        add_route(tenants[i], 1'b0, 16, ip(10, 1, 0, 0), 14'(10 * i + 1));
        add_route(tenants[i], 1'b0, 24, ip(10, 1, 2, 0), 14'(10 * i + 2));
        add_route(tenants[i], 1'b0, 32, ip(10, 1, 2, 3), 14'(10 * i + 3));
        add_route(tenants[i], 1'b1, 16, ip(10, 1, 0, 0), 14'(10 * i + 4));
        add_route(tenants[i], 1'b1, 32, ip(10, 1, 2, 3), 14'(10 * i + 5));
        add_route(tenants[i], 1'b1, 0, 32'h0, 14'(10 * i + 6));
        if (i % 2 == 1)
          wait_idle();
      end
      wait_idle();
      for (int i = 0; i < 6; i++) begin
        expect_all(tenants[i], 1'b0, 0, ip(10, 1, 2, 3), 5, 14'(10 * i + 3));
        expect_all(tenants[i], 1'b0, 0, ip(10, 1, 2, 4), 4, 14'(10 * i + 2));
        expect_all(tenants[i], 1'b0, 0, ip(10, 1, 3, 4), 3, 14'(10 * i + 1));
      end
      expect_all(0, 1'b1, root, ip(10, 1, 2, 3), 5, 5);
      expect_all(0, 1'b1, root, ip(10, 1, 2, 4), 3, 4);
      expect_all(0, 1'b1, root, ip(10, 2, 2, 4), 2, 6);
      expect_all(0, 1'b1, other, ip(10, 1, 2, 3), 0, 0);
      expect_all(127, 1'b1, root, ip(10, 1, 2, 3), 1, 1127);
      expect_all(128, 1'b1, other, ip(10, 1, 2, 3), 5, 35);
      expect_all(255, 1'b1, 32'hffff_ffff, ip(10, 1, 2, 3), 5, 55);
      expect_all(1, 1'b1, 32'h0, ip(10, 1, 2, 3), 0, 0);
      wait_lookups();

      // a tenant set keeps the routes, while the root moves and its valid bit gates them
      set_tenant(127, 1'b1, root, 1'b1, 14'd127, 1'b1, 14'd1127);
      set_tenant(0, 1'b1, other, 1'b1, 14'd0, 1'b1, 14'd9);
      wait_idle();
      expect_all(127, 1'b1, root, ip(10, 1, 2, 3), 5, 25);
      expect_all(0, 1'b1, other, ip(10, 1, 2, 3), 5, 5);
      expect_all(0, 1'b1, root, ip(10, 1, 2, 3), 1, 9);
      expect_all(0, 1'b0, 0, ip(10, 1, 2, 3), 5, 3);
      wait_lookups();

      // lengths at the edges of each level
      add_route(1, 1'b0, 1, ip(128, 0, 0, 0), 101);
      add_route(1, 1'b0, 15, ip(172, 30, 0, 0), 102);
      add_route(1, 1'b0, 17, ip(10, 1, 128, 0), 103);
      add_route(1, 1'b0, 25, ip(10, 1, 2, 128), 104);
      add_route(1, 1'b0, 31, ip(10, 1, 2, 6), 105);
      add_route(1, 1'b0, 16, ip(10, 1, 0, 0), 14'h3fff);
      set_tenant(1, 1'b1, 32'h0000_0001, 1'b0, 14'd0, 1'b0, 14'd0);
      add_route(1, 1'b1, 1, 32'h8000_0000, 106);
      add_route(1, 1'b1, 15, 32'h1234_0000, 107);
      add_route(1, 1'b1, 32, 32'h0000_0000, 0);
      wait_idle();
      expect_all(1, 1'b0, 0, ip(200, 1, 1, 1), 2, 101);
      expect_all(1, 1'b0, 0, ip(172, 31, 1, 1), 2, 102);
      expect_all(1, 1'b0, 0, ip(172, 32, 1, 1), 2, 101);
      expect_all(1, 1'b0, 0, ip(10, 1, 200, 1), 4, 103);
      expect_all(1, 1'b0, 0, ip(10, 1, 2, 129), 5, 104);
      expect_all(1, 1'b0, 0, ip(10, 1, 2, 7), 5, 105);
      expect_all(1, 1'b0, 0, ip(10, 1, 2, 8), 4, 12);
      expect_all(1, 1'b0, 0, ip(10, 1, 3, 8), 3, 14'h3fff);
      expect_all(1, 1'b1, 32'h1, 32'h9000_0000, 2, 106);
      expect_all(1, 1'b1, 32'h1, 32'h1235_0000, 2, 107);
      expect_all(1, 1'b1, 32'h1, 32'h0000_0000, 5, 0);
      expect_all(1, 1'b1, 32'h1, 32'h0000_0001, 2, 16);
      wait_lookups();

      // tenant sets racing lookups
      traffic_on(0);
      for (int i = 0; i < 12; i++) begin
        logic        root_valid;
        logic [31:0] moved_root;
        logic        v4_valid;
        logic [13:0] v4_nexthop;
        logic        v6_valid;
        logic [13:0] v6_nexthop;
        root_valid = 1'(below(2));
        moved_root = (below(2) != 0) ? root : other;
        v4_valid = 1'(below(2));
        v4_nexthop = 14'(random_test());
        v6_valid = 1'(below(2));
        v6_nexthop = 14'(random_test());
        set_tenant(tenants[i % 6], root_valid, moved_root, v4_valid, v4_nexthop, v6_valid, v6_nexthop);
      end
      wait_idle();
      traffic_off();
      wait_lookups();
    endtask

    // random command mixes under random load
    task test_random();
      int variant;
      watchdog_edges = 40000;
      variant = seed % 3;
      case (variant)
        0: use_space('{8'd30, 8'd31, 8'd32, 8'd33}, '{16'h0a01, 16'h0a02, 16'h0a03, 16'hc0a8, 16'hab02, 16'h0db8},
                     '{32'h2001_0db8, 32'hfd00_0000});
        1: use_space('{8'd40, 8'd41, 8'd42}, '{16'h0a01, 16'h0a02, 16'h0a03, 16'h0a04, 16'h0a05, 16'h0a06,
                                               16'h0a07, 16'h0a08, 16'h0a09, 16'h0a0a, 16'h0a0b, 16'h0a0c},
                     '{32'h2001_0db8});
        default: use_space('{8'd50}, '{16'h0a01, 16'h0a02}, '{32'h2001_0db8, 32'h2400_cb00});
      endcase
      space_v6_percent = (variant == 2) ? 50 : 30;
      set_space_tenants();
      for (int p = 0; p < 4; p++) begin
        traffic[p] = 1'b1;
        idle_percent[p] = below(40);
      end
      for (int i = 0; i < 150; i++) begin
        random_command();
        if (below(6) == 0)
          wait_idle();
        if (below(30) == 0)
          check_error();
        if (below(20) == 0) begin
          int pipe;
          pipe = below(4);
          idle_percent[pipe] = below(60);
        end
      end
      check_error();
      $display("random: %0d routes, %0d short entries, %0d and %0d chunks in use", model.route_list.size(),
               model.short_used, model.level24_chunks, model.level32_chunks);
    endtask


    task run();
      model = new();
      errors = 0;
      running = 1'b0;
      finished = 1'b0;
      focus.delete();
      space_tenants.delete();
      space_groups.delete();
      space_roots.delete();
      monitor_on = 1'b0;
      axi_monitor_on = 1'b0;
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      vif.s_axi_awvalid = 1'b0;
      vif.s_axi_awaddr = '0;
      vif.s_axi_wvalid = 1'b0;
      vif.s_axi_wdata = '0;
      vif.s_axi_wstrb = '0;
      vif.s_axi_bready = 1'b1;
      vif.s_axi_arvalid = 1'b0;
      vif.s_axi_araddr = '0;
      vif.s_axi_rready = 1'b1;
      core_pin_low = 1'b0;
      core_fall_edge = 0;
      core_rise_edge = 0;
      axi_pin_low = 1'b0;
      axi_fall_edge = 0;
      quiet_edge = 0;
      miss_percent = 10;
      outside_percent = 5;
      space_v6_percent = 35;
      counting_lost = 1'b0;
      max_latency = 0;
      window_open = 1'b0;
      window_taken = 0;
      window_cycles = 0;
      holding_racy = 1'b0;
      writes_open = 0;
      reads_open = 0;
      b_waiting = 1'b0;
      b_last = '0;
      r_waiting = 1'b0;
      r_last = '0;
      b_shown = OKAY;
      r_shown = '0;
      last_write_edge = 0;
      read_issue_edge = 0;
      read_done_edge = 0;
      full_refusals = 0;
      for (int p = 0; p < 4; p++) begin
        in_flight[p].delete();
        directed[p].delete();
        vif.req_valid[p] = 1'b0;
        vif.req_tenant[p] = '0;
        vif.req_family[p] = 1'b0;
        vif.req_addr[p] = '0;
        vif.req_hash[p] = '0;
        vif.req_tag[p] = '0;
        clearing[p] = 1'b0;
        ready_rise[p] = 0;
        first_taken[p] = 0;
        directed_open[p] = 0;
        offer_held[p] = 1'b0;
        offer_directed[p] = 1'b0;
        offer[p] = '0;
        next_tag[p] = 8'(p * 64);
        traffic[p] = 1'b0;
        idle_percent[p] = 0;
        floor_state[p] = 0;
        taken[p] = 0;
        lost[p] = 0;
        unoffered[p] = 0;
        for (int f = 0; f < 2; f++)
          for (int l = 0; l < 8; l++)
            seen_level[p][f][l] = 0;
        for (int l = 0; l < 8; l++)
          seen_outside[p][l] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        holding[i] = '0;
        holding_known[i] = 1'b0;
      end
      for (int i = 0; i < VECTOR_RECORDS; i++)
        vectors[i] = '0;

      test_name = "workload";
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      rng_test = 32'h9E37_79B9 ^ 32'(seed);
      rng_write = 32'h85EB_CA6B ^ 32'(seed);
      rng_read = 32'hC2B2_AE35 ^ 32'(seed);
      for (int p = 0; p < 4; p++)
        rng_pipe[p] = 32'h2545_F491 + 32'(p * 7919) + 32'(seed * 104729);
      watchdog_edges = 60000;
      $display("test %s seed %0d", test_name, seed);

      start_bench();
      case (test_name)
        "workload": test_workload();
        "levels":   test_levels();
        "vectors":  test_vectors();
        "resets":   test_resets();
        "axi":      test_axi();
        "updates":  test_updates();
        "review":   test_review();
        "chunks":   test_chunks();
        "tenants":  test_tenants();
        "random":   test_random();
        default:    bench_error($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

    function new(virtual lpm_tb_if bus);
      vif = bus;
    endfunction

  endclass

endpackage
