// Reference model and command encoding for the lpm_top testbench
package lpm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHORT_ENTRIES = 32;
  localparam int CHUNKS_PER_LEVEL = 16;
  localparam int BUCKET_WAYS = 3;
  localparam int BUFFER_ROWS = 128;
  localparam int SEGMENTS = 24;

  localparam logic [2:0] OP_ADD = 3'd1;
  localparam logic [2:0] OP_DELETE = 3'd2;
  localparam logic [2:0] OP_TENANT = 3'd3;

  localparam int CAUSE_OPCODE = 1;
  localparam int CAUSE_LENGTH = 2;
  localparam int CAUSE_BUCKET = 3;
  localparam int CAUSE_LEVEL24 = 4;
  localparam int CAUSE_LEVEL32 = 5;
  localparam int CAUSE_SHORT = 6;
  localparam int CAUSE_MISSING = 7;

  typedef struct packed {
    logic [2:0]  level;
    logic [13:0] nexthop;
  } result_t;

  typedef struct packed {
    logic        family;
    logic [7:0]  tenant;
    logic [5:0]  length;
    logic [31:0] key;
  } route_t;

  typedef logic [46:0] route_index_t;

  typedef struct packed {
    logic        root_valid;
    logic [31:0] root;
    logic        v4_valid;
    logic [13:0] v4_nexthop;
    logic        v6_valid;
    logic [13:0] v6_nexthop;
  } tenant_t;

  typedef struct packed {
    logic [15:0] count;
    logic        recorded;
    logic [6:0]  row;
    logic [7:0]  causes;
  } error_t;

  // kind: 0 no change, 1 route, 2 tenant
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  words;
    route_t      route;
    logic        old_present;
    logic [13:0] old_nexthop;
    logic        new_present;
    logic [13:0] new_nexthop;
    logic [7:0]  tenant;
    tenant_t     old_tenant;
    tenant_t     new_tenant;
    error_t      old_error;
    logic [6:0]  old_row;
  } delta_t;

  typedef struct packed {
    int      first;
    result_t result;
  } segment_t;

  typedef segment_t [SEGMENTS-1:0] segment_list_t;

  function automatic logic [31:0] prefix_mask(int length);
    if (length <= 0)
      return 32'h0;
    if (length >= 32)
      return 32'hFFFF_FFFF;
    return ~(32'hFFFF_FFFF >> length);
  endfunction

  function automatic logic [2:0] level_of(int length);
    if (length < 16)
      return 3'd2;
    if (length == 16)
      return 3'd3;
    if (length <= 24)
      return 3'd4;
    return 3'd5;
  endfunction

  function automatic route_t make_route(logic family, logic [7:0] tenant, int length, logic [31:0] key);
    route_t route;
    route.family = family;
    route.tenant = tenant;
    route.length = 6'(length);
    route.key = key & prefix_mask(length);
    return route;
  endfunction

  function automatic logic [7:0] bucket_of(logic family, logic [7:0] tenant, logic [15:0] key_high);
    logic [31:0] key;
    key = {key_high, 16'h0};
    return key[23:16] ^ {key[28:24], key[31:29]} ^ {tenant[2:0], tenant[7:3]} ^ {7'b0, family};
  endfunction

  // command words
  function automatic logic [63:0] route_word(logic [2:0] opcode, logic [7:0] tenant, logic family,
                                             int length, logic [13:0] nexthop, logic [31:0] key);
    return {opcode, tenant, family, 6'(length), nexthop, key};
  endfunction

  function automatic logic [63:0] cover_word(logic valid, int length, logic [13:0] nexthop);
    return {valid, 6'(length), nexthop, 43'h0};
  endfunction

  function automatic logic [63:0] tenant_word0(logic [7:0] tenant, logic root_valid, logic [31:0] root);
    return {OP_TENANT, tenant, root_valid, 20'h0, root};
  endfunction

  function automatic logic [63:0] tenant_word1(logic v4_valid, logic [13:0] v4_nexthop,
                                               logic v6_valid, logic [13:0] v6_nexthop);
    return {v4_valid, v4_nexthop, v6_valid, v6_nexthop, 34'h0};
  endfunction

  function automatic int words_of(logic [63:0] word0);
    if (word0[63:61] == OP_DELETE || word0[63:61] == OP_TENANT)
      return 2;
    return 1;
  endfunction

  class lpm_model;

    tenant_t      tenants [256];
    logic [13:0]  routes [route_index_t];
    int           way_users [logic [24:0]];
    int           bucket_groups [256];
    int           level24_users [logic [24:0]];
    int           level32_users [logic [32:0]];
    int           level24_chunks;
    int           level32_chunks;
    int           short_used;
    route_t       route_list [$];
    delta_t       pending [$];
    int           pending_rows;
    int           state_base;
    error_t       error;
    logic [6:0]   write_row;

    function new();
      state_base = 0;
      clear();
    endfunction

    // core reset: tables empty, buffer and pending commands gone
    function void clear();
      foreach (tenants[t])
        tenants[t] = '0;
      routes.delete();
      way_users.delete();
      foreach (bucket_groups[b])
        bucket_groups[b] = 0;
      level24_users.delete();
      level32_users.delete();
      level24_chunks = 0;
      level32_chunks = 0;
      short_used = 0;
      route_list.delete();
      state_base = state_base + pending.size() + 1;
      pending.delete();
      pending_rows = 0;
      error = '0;
      write_row = '0;
    endfunction

    function int last_state();
      return state_base + pending.size();
    endfunction

    // every command pushed before `state` was reached has completed
    function void commit(int state);
      while (pending.size() > 0 && state_base < state) begin
        delta_t delta;
        delta = pending.pop_front();
        pending_rows -= int'(delta.words);
        state_base++;
      end
    endfunction

    function bit route_present(route_t route);
      return routes.exists(route_index_t'(route));
    endfunction

    function logic [13:0] route_nexthop(route_t route);
      if (routes.exists(route_index_t'(route)))
        return routes[route_index_t'(route)];
      return '0;
    endfunction

    function int count_of_way(logic [24:0] group);
      return way_users.exists(group) ? way_users[group] : 0;
    endfunction

    function int count_of_level24(logic [24:0] group);
      return level24_users.exists(group) ? level24_users[group] : 0;
    endfunction

    function int count_of_level32(logic [32:0] group);
      return level32_users.exists(group) ? level32_users[group] : 0;
    endfunction

    // causes (bit per cause) that refuse adding this route, 0 when it fits
    function logic [7:0] add_causes(route_t route);
      logic [7:0]  causes;
      logic [24:0] group16;
      logic [32:0] group24;
      int          length;
      causes = '0;
      length = int'(route.length);
      if (route_present(route))
        return causes;
      group16 = {route.family, route.tenant, route.key[31:16]};
      group24 = {route.family, route.tenant, route.key[31:8]};
      if (length < 16) begin
        if (short_used >= SHORT_ENTRIES)
          causes[CAUSE_SHORT] = 1'b1;
        return causes;
      end
      if (count_of_way(group16) == 0 &&
          bucket_groups[bucket_of(route.family, route.tenant, route.key[31:16])] >= BUCKET_WAYS)
        causes[CAUSE_BUCKET] = 1'b1;
      if (length >= 17 && count_of_level24(group16) == 0 && level24_chunks >= CHUNKS_PER_LEVEL)
        causes[CAUSE_LEVEL24] = 1'b1;
      if (length >= 25 && count_of_level32(group24) == 0 && level32_chunks >= CHUNKS_PER_LEVEL)
        causes[CAUSE_LEVEL32] = 1'b1;
      return causes;
    endfunction

    // resource use of one route, taken (+1) or given back (-1)
    function void account(route_t route, int step);
      logic [24:0] group16;
      logic [32:0] group24;
      logic [7:0]  bucket;
      int          length;
      length = int'(route.length);
      group16 = {route.family, route.tenant, route.key[31:16]};
      group24 = {route.family, route.tenant, route.key[31:8]};
      bucket = bucket_of(route.family, route.tenant, route.key[31:16]);
      if (length < 16) begin
        short_used += step;
        return;
      end
      way_users[group16] = count_of_way(group16) + step;
      if (way_users[group16] == 0) begin
        way_users.delete(group16);
        bucket_groups[bucket]--;
      end else if (step > 0 && way_users[group16] == 1) begin
        bucket_groups[bucket]++;
      end
      if (length >= 17) begin
        level24_users[group16] = count_of_level24(group16) + step;
        if (level24_users[group16] == 0) begin
          level24_users.delete(group16);
          level24_chunks--;
        end else if (step > 0 && level24_users[group16] == 1) begin
          level24_chunks++;
        end
      end
      if (length >= 25) begin
        level32_users[group24] = count_of_level32(group24) + step;
        if (level32_users[group24] == 0) begin
          level32_users.delete(group24);
          level32_chunks--;
        end else if (step > 0 && level32_users[group24] == 1) begin
          level32_chunks++;
        end
      end
    endfunction

    function void set_route(route_t route, logic present, logic [13:0] nexthop);
      bit was_present;
      was_present = route_present(route);
      if (present) begin
        routes[route_index_t'(route)] = nexthop;
        if (!was_present) begin
          account(route, 1);
          route_list.push_back(route);
        end
      end else if (was_present) begin
        routes.delete(route_index_t'(route));
        account(route, -1);
        foreach (route_list[i])
          if (route_list[i] == route) begin
            route_list.delete(i);
            break;
          end
      end
    endfunction

    // a route of 17 to 32 whose every entry holds a longer route of its level
    // has no entry of its own, so the engine cannot find it to delete it
    function bit shadowed(route_t route);
      int length;
      int level_length;
      length = int'(route.length);
      if (length <= 16 || length > 32)
        return 1'b0;
      level_length = (length <= 24) ? 24 : 32;
      for (int entry = 0; entry < (1 << (level_length - length)); entry++) begin
        logic [31:0] key;
        bit          held;
        key = route.key | (32'(entry) << (32 - level_length));
        held = 1'b0;
        for (int l = length + 1; l <= level_length && !held; l++)
          held = route_present(make_route(route.family, route.tenant, l, key));
        if (!held)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // the next route that covers a deleted one
    function void cover_of(route_t route, output logic valid, output int length, output logic [13:0] nexthop);
      int lowest;
      valid = 1'b0;
      length = 0;
      nexthop = '0;
      lowest = route.family ? 0 : 1;
      for (int l = int'(route.length) - 1; l >= lowest; l--) begin
        route_t candidate;
        candidate = make_route(route.family, route.tenant, l, route.key);
        if (route_present(candidate)) begin
          valid = 1'b1;
          length = l;
          nexthop = route_nexthop(candidate);
          return;
        end
      end
    endfunction

    // apply one pushed command, returning the refusal causes (0 when taken)
    function logic [7:0] apply(logic [63:0] word0, logic [63:0] word1);
      delta_t     delta;
      logic [7:0] causes;
      logic [2:0] opcode;
      route_t     route;
      int         length;
      delta = '0;
      causes = '0;
      opcode = word0[63:61];
      length = int'(word0[51:46]);
      route = make_route(word0[52], word0[60:53], length, word0[31:0]);
      delta.words = 2'(words_of(word0));
      delta.old_error = error;
      delta.old_row = write_row;
      case (opcode)
        OP_ADD: begin
          if (length > 32 || (!word0[52] && length == 0))
            causes[CAUSE_LENGTH] = 1'b1;
          else
            causes = add_causes(route);
          if (causes == 0) begin
            delta.kind = 2'd1;
            delta.route = route;
            delta.old_present = route_present(route);
            delta.old_nexthop = route_nexthop(route);
            delta.new_present = 1'b1;
            delta.new_nexthop = word0[45:32];
          end
        end
        OP_DELETE: begin
          if (length > 32 || (!word0[52] && length == 0)) begin
            causes[CAUSE_LENGTH] = 1'b1;
            causes[CAUSE_MISSING] = 1'b1;
          end else if (!route_present(route) || shadowed(route)) begin
            causes[CAUSE_MISSING] = 1'b1;
          end
          if (causes == 0) begin
            delta.kind = 2'd1;
            delta.route = route;
            delta.old_present = 1'b1;
            delta.old_nexthop = route_nexthop(route);
            delta.new_present = 1'b0;
            delta.new_nexthop = '0;
          end
        end
        OP_TENANT: begin
          delta.kind = 2'd2;
          delta.tenant = word0[60:53];
          delta.old_tenant = tenants[word0[60:53]];
          delta.new_tenant = {word0[52], word0[31:0], word1[63], word1[62:49], word1[48], word1[47:34]};
        end
        default:
          causes[CAUSE_OPCODE] = 1'b1;
      endcase

      if (causes != 0) begin
        delta.kind = 2'd0;
        if (error.count != 16'hFFFF)
          error.count++;
        if (!error.recorded) begin
          error.recorded = 1'b1;
          error.row = write_row;
          error.causes = causes;
        end
      end
      if (delta.kind == 2'd1)
        set_route(delta.route, delta.new_present, delta.new_nexthop);
      if (delta.kind == 2'd2)
        tenants[delta.tenant] = delta.new_tenant;

      write_row = write_row + 7'(words_of(word0));
      pending.push_back(delta);
      pending_rows += words_of(word0);
      return causes;
    endfunction

    // take back the last push, which the slave refused
    function void undo_last();
      delta_t delta;
      delta = pending.pop_back();
      pending_rows -= int'(delta.words);
      if (delta.kind == 2'd1)
        set_route(delta.route, delta.old_present, delta.old_nexthop);
      if (delta.kind == 2'd2)
        tenants[delta.tenant] = delta.old_tenant;
      error = delta.old_error;
      write_row = delta.old_row;
    endfunction

    function bit touches(delta_t delta, logic [7:0] tenant, logic family, logic [31:0] key);
      if (delta.kind == 2'd2)
        return delta.tenant == tenant;
      if (delta.kind == 2'd1)
        return delta.route.tenant == tenant && delta.route.family == family &&
               ((delta.route.key ^ key) & prefix_mask(int'(delta.route.length))) == 0;
      return 1'b0;
    endfunction

    // result in the state after the first `applied` pending commands, where only
    // the commands in `touching` can differ from the latest state
    function result_t lookup_at(int applied, int touching [$], logic [7:0] tenant, logic family,
                                logic [127:0] address);
      tenant_t     row;
      logic [31:0] key;
      int          lowest;
      row = tenants[tenant];
      for (int i = touching.size() - 1; i >= 0; i--)
        if (touching[i] >= applied && pending[touching[i]].kind == 2'd2)
          row = pending[touching[i]].old_tenant;
      key = family ? address[95:64] : address[31:0];
      lowest = family ? 0 : 1;
      if (!family || (row.root_valid && row.root == address[127:96])) begin
        for (int l = 32; l >= lowest; l--) begin
          route_t      route;
          logic        present;
          logic [13:0] nexthop;
          route = make_route(family, tenant, l, key);
          present = route_present(route);
          nexthop = route_nexthop(route);
          for (int i = touching.size() - 1; i >= 0; i--)
            if (touching[i] >= applied && pending[touching[i]].kind == 2'd1 &&
                pending[touching[i]].route == route) begin
              present = pending[touching[i]].old_present;
              nexthop = pending[touching[i]].old_nexthop;
            end
          if (present)
            return {level_of(l), nexthop};
        end
      end
      if (!family && row.v4_valid)
        return {3'd1, row.v4_nexthop};
      if (family && row.v6_valid)
        return {3'd1, row.v6_nexthop};
      return '0;
    endfunction

    function result_t lookup(logic [7:0] tenant, logic family, logic [127:0] address);
      int none [$];
      return lookup_at(pending.size(), none, tenant, family, address);
    endfunction

    // every result that a lookup taken now may return, as segments of states,
    // and their number (0 when they do not fit)
    function int evaluate(logic [7:0] tenant, logic family, logic [127:0] address,
                          output segment_list_t segments);
      int          touching [$];
      logic [31:0] key;
      int          count;
      segments = '0;
      key = family ? address[95:64] : address[31:0];
      foreach (pending[i])
        if (touches(pending[i], tenant, family, key))
          touching.push_back(i);
      segments[0].first = state_base;
      segments[0].result = lookup_at(0, touching, tenant, family, address);
      count = 1;
      foreach (touching[j]) begin
        result_t result;
        result = lookup_at(touching[j] + 1, touching, tenant, family, address);
        if (result != segments[count-1].result) begin
          if (count == SEGMENTS)
            return 0;
          segments[count].first = state_base + touching[j] + 1;
          segments[count].result = result;
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
