// Alderamin-LPM update engine
// After a core reset the engine clears the pipes' tables and its own shadows, then runs the
// commands of the command buffer one at a time. A command is checked against every resource
// it needs before its first write slot, so a refused command changes nothing. Chunk rows are
// rebuilt one bitmap group (32 entries, four entry rows) at a time from the shadows and the
// chunk tables, and only a row that keeps entries we cannot rebuild is read back first.
module lpm_update_engine #(parameter int SHORT_ENTRIES = lpm_pkg::SHORT_ENTRIES) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   cmd_count,
  output logic         cmd_pop,
  input  logic [63:0]  cmd_data,
  input  logic [6:0]   cmd_index,
  output logic         busy,
  output logic         clearing,
  output logic [15:0]  err_count,
  output logic         err_valid,
  output logic [6:0]   err_index,
  output logic [2:0]   err_cause,
  output logic         slot_valid,
  output logic [2:0]   slot_wr_target,
  output logic [8:0]   slot_wr_addr,
  output logic [127:0] slot_wr_data,
  output logic         slot_bm_we,
  output logic [6:0]   slot_bm_addr,
  output logic [63:0]  slot_bm_data,
  output logic [2:0]   slot_rd_target,
  output logic [8:0]   slot_rd_addr,
  output logic [1:0]   slot_rd_pipe,
  output logic         slot_clear_last,
  input  logic         rbk_valid,
  input  logic [127:0] rbk_data,
  input  logic [3:0]   req_offered
);

  import lpm_pkg::*;
  import lpm_engine_pkg::*;

  typedef enum logic [4:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_WORD0,
    ST_POP1,
    ST_WORD1,
    ST_DECODE,
    ST_TENANT,
    ST_SHORT_SEARCH,
    ST_SHORT_WRITE,
    ST_BUCKET_READ,
    ST_BUCKET_WAIT,
    ST_WAY,
    ST_CHUNK24,
    ST_CHUNK32,
    ST_PLAN,
    ST_PARENT_READ,
    ST_PARENT_WAIT,
    ST_PASS,
    ST_AFTER,
    ST_CHILD,
    ST_RELEASE_CHECK,
    ST_WRITE16,
    ST_REFUSE,
    ST_DONE
  } state_t;

  // what a route command of 16 or more does after its checks
  typedef enum logic [2:0] {
    K_PUSH16,
    K_ADD24,
    K_NEW24,
    K_DELETE24,
    K_ADD32,
    K_NEW32,
    K_NEW24_32,
    K_DELETE32
  } plan_t;

  typedef enum logic [1:0] {
    WAY_LEAF,
    WAY_COVER,
    WAY_PIVOT,
    WAY_EMPTY
  } way_op_t;

  typedef enum logic [1:0] {
    P_IDLE,
    P_FETCH,
    P_COMPUTE,
    P_EMIT
  } pass_state_t;

  state_t      state;
  plan_t       plan;
  logic        phase;
  way_op_t     way_op;
  pass_state_t pass_state;

  // command words
  logic [63:0] word0;
  logic [29:0] word1;
  logic [6:0]  command_row;

  logic [2:0]  opcode;
  logic [7:0]  tenant;
  logic        family;
  logic [5:0]  length;
  logic [13:0] next_hop;
  logic [31:0] key;
  logic [7:0]  entry24;
  logic        cover_valid;
  logic [5:0]  cover_length;
  logic [13:0] cover_next_hop;
  logic        is_add;

  assign opcode = word0[63:61];
  assign tenant = word0[60:53];
  assign family = word0[52];
  assign length = word0[51:46];
  assign next_hop = word0[45:32];
  assign key = word0[31:0];
  assign entry24 = key[15:8];
  assign cover_valid = word1[29];
  assign cover_length = word1[28:23];
  assign cover_next_hop = word1[22:9];
  assign is_add = (opcode == OP_ROUTE_ADD);

  // lengths as shadow codes
  logic [3:0]  code24;
  logic [3:0]  code32;
  logic [3:0]  cover_code24;
  logic [3:0]  cover_code32;
  logic [7:0]  mask24;
  logic [7:0]  mask32;
  logic [14:0] short_mask;
  logic [14:0] short_prefix;
  logic [14:0] short_key;
  logic [7:0]  bucket_hash;

  // 17 to 24 leave 1 to 8 in the low bits, and 25 to 32 leave 9 to 16 (modulo 16)
  assign code24 = length[3:0];
  assign code32 = length[3:0] - 4'd8;
  assign cover_code24 = (cover_valid && (cover_length >= 6'd17) && (cover_length <= 6'd24))
                        ? cover_length[3:0] : 4'd0;
  assign cover_code32 = (cover_valid && (cover_length >= 6'd25) && (cover_length <= 6'd32))
                        ? cover_length[3:0] - 4'd8 : 4'd0;
  assign mask24 = ~(8'hFF >> code24);
  assign mask32 = ~(8'hFF >> code32);
  assign short_mask = ~(15'h7FFF >> length[3:0]);
  assign short_prefix = key[31:17] & short_mask;
  assign bucket_hash = key[23:16] ^ {key[28:24], key[31:29]} ^ {tenant[2:0], tenant[7:3]}
                       ^ {7'd0, family};

  // short-prefix keys
  logic       short_match;
  logic [4:0] short_match_index;
  logic       short_free;
  logic [4:0] short_free_index;
  logic       short_write;
  logic       found_match;
  logic [4:0] found_match_index;
  logic       found_free;
  logic [4:0] found_free_index;
  logic [4:0] short_index;

  assign short_index = found_match ? found_match_index : found_free_index;

  lpm_engine_short_table #(.ENTRIES(SHORT_ENTRIES)) u_short (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .family       (family),
    .tenant       (tenant),
    .length       (length[3:0]),
    .prefix       (short_key),
    .match        (short_match),
    .match_index  (short_match_index),
    .free         (short_free),
    .free_index   (short_free_index),
    .write        (short_write),
    .write_index  (short_index),
    .write_in_use (is_add)
  );

  // the chunk being rebuilt and the bitmap group in work
  pass_t       pass;
  logic [2:0]  group;

  // chunk tables
  logic [7:0]  bucket;
  logic [1:0]  way_index;
  logic [3:0]  chunk24;
  logic [3:0]  chunk32;

  logic        found24;
  logic [3:0]  found24_index;
  logic        free24;
  logic [3:0]  free24_index;
  // the engine finds level-24 chunks by parent and never lists them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] in_use24;
  logic [9:0]  parent24 [16];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        inherited24 [16];
  logic [3:0]  chunk24_inherited;
  logic [15:0] own_empty24;
  logic        allocate24;
  logic        release24;
  logic        set_inherited24;
  logic [3:0]  index24;
  logic        new_inherited24;

  logic        found32;
  logic [3:0]  found32_index;
  logic        free32;
  logic [3:0]  free32_index;
  logic [15:0] in_use32;
  logic [11:0] parent32 [16];
  logic [3:0]  inherited32 [16];
  logic [15:0] own_empty32;
  logic        allocate32;
  logic        release32;
  logic        set_inherited32;
  logic [3:0]  index32;
  logic [11:0] new_parent32;
  logic [3:0]  new_inherited32;

  logic        own_write24;
  logic        own_write32;
  logic        group_own;

  lpm_engine_chunk_table #(.PARENT_BITS(10), .INHERITED_BITS(1)) u_chunks24 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .find_parent   ({bucket, way_index}),
    .found         (found24),
    .found_index   (found24_index),
    .free          (free24),
    .free_index    (free24_index),
    .in_use        (in_use24),
    .parent        (parent24),
    .inherited     (inherited24),
    .own_empty     (own_empty24),
    .allocate      (allocate24),
    .release_chunk (release24),
    .set_inherited (set_inherited24),
    .index         (index24),
    .new_parent    ({bucket, way_index}),
    .new_inherited (new_inherited24),
    .own_write     (own_write24),
    .own_chunk     (pass.chunk),
    .own_group     (group),
    .own_any       (group_own)
  );

  lpm_engine_chunk_table #(.PARENT_BITS(12), .INHERITED_BITS(4)) u_chunks32 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .find_parent   ({chunk24, entry24}),
    .found         (found32),
    .found_index   (found32_index),
    .free          (free32),
    .free_index    (free32_index),
    .in_use        (in_use32),
    .parent        (parent32),
    .inherited     (inherited32),
    .own_empty     (own_empty32),
    .allocate      (allocate32),
    .release_chunk (release32),
    .set_inherited (set_inherited32),
    .index         (index32),
    .new_parent    (new_parent32),
    .new_inherited (new_inherited32),
    .own_write     (own_write32),
    .own_chunk     (pass.chunk),
    .own_group     (group),
    .own_any       (group_own)
  );

  // a level-24 chunk inherits the /16 or nothing
  assign chunk24_inherited = {3'd0, inherited24[chunk24]};

  // level-32 chunks below the current level-24 chunk
  logic chunk24_has_child;

  always_comb begin
    chunk24_has_child = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (in_use32[k] && (parent32[k][11:8] == chunk24)) begin
        chunk24_has_child = 1'b1;
      end
    end
  end

  // level-16 bucket and its ways
  logic [122:0] bucket_row;
  logic         way_match;
  logic         way_free;
  logic         way_pivot;
  logic [13:0]  leaf_next_hop;
  logic [3:0]   leaf_inherited;
  logic [2:0]   ways_match;
  logic [2:0]   ways_free;
  logic [1:0]   match_way;
  logic [1:0]   free_way;
  logic [13:0]  way_value [3];

  for (genvar w = 0; w < 3; w++) begin : g_way
    logic [1:0]  kind;
    logic        way_family;
    logic [7:0]  way_tenant;
    logic [15:0] way_key;

    assign way_value[w] = bucket_row[41*w +: 14];
    assign way_key = bucket_row[41*w + 14 +: 16];
    assign way_tenant = bucket_row[41*w + 30 +: 8];
    assign way_family = bucket_row[41*w + 38];
    assign kind = bucket_row[41*w + 39 +: 2];
    assign ways_match[w] = (kind != KIND_EMPTY) && (way_family == family)
                           && (way_tenant == tenant) && (way_key == key[31:16]);
    assign ways_free[w] = (kind == KIND_EMPTY);
  end

  assign match_way = ways_match[0] ? 2'd0 : (ways_match[1] ? 2'd1 : 2'd2);
  assign free_way = ways_free[0] ? 2'd0 : (ways_free[1] ? 2'd1 : 2'd2);

  // the pass over a chunk
  logic         pass_go;
  logic [2:0]   last_group;
  logic [1:0]   fetch_step;
  logic [2:0]   emit_step;
  logic [2:0]   emit_row;
  logic         pass_affected;
  logic [15:0]  child_mask;
  logic [3:0]   child_inherited;
  logic [13:0]  child_next_hop;
  logic         child_clear;
  logic         child_take;
  logic [3:0]   child_index;

  logic [127:0] shadow_rows;
  logic [127:0] group_new_rows;
  logic [31:0]  group_affected;
  logic [2:0]   group_class [32];
  logic [63:16] group_old_codes;
  logic [63:0]  group_new_codes;
  logic [3:0]   group_row_write;
  logic [3:0]   group_row_read;
  logic [1:0]   group_row_dirty;

  logic [127:0] new_rows;
  logic [2:0]   entry_class [32];
  logic [63:16] old_codes;
  logic [63:0]  new_codes;
  logic [3:0]   row_write;
  logic [3:0]   row_read;
  logic [1:0]   row_dirty;

  logic [31:0]  affected;
  logic [31:0]  pivot;
  logic [3:0]   child [8];
  logic [15:0]  pushed;
  logic [31:0]  pivot_level24;
  logic [1:0]   row;

  lpm_engine_pivot_map u_pivots (
    .in_use       (in_use32),
    .parent       (parent32),
    .chunk        (pass.chunk),
    .group        (group),
    .row          (row),
    .row_affected (affected[8*row +: 8]),
    .pivot        (pivot),
    .child        (child),
    .pushed       (pushed)
  );

  assign pivot_level24 = pass.level32 ? 32'd0 : pivot;

  lpm_engine_group u_group (
    .level32       (pass.level32),
    .mode          (pass.mode),
    .fill          (pass.fill),
    .group         (group),
    .base          (pass.base),
    .mask          (pass.mask),
    .code          (pass.code),
    .cover_code    (pass.cover_code),
    .inherited_old (pass.inherited_old),
    .inherited_new (pass.inherited_new),
    .shadow_rows   (shadow_rows),
    .pivot         (pivot_level24),
    .new_rows      (group_new_rows),
    .affected      (group_affected),
    .entry_class   (group_class),
    .old_codes     (group_old_codes),
    .new_codes     (group_new_codes),
    .row_write     (group_row_write),
    .row_read      (group_row_read),
    .row_dirty     (group_row_dirty),
    .group_own     (group_own)
  );

  // read-back
  logic         read_wait;
  logic         read_to_bucket;
  logic [127:0] read_row;
  logic [9:0]   read_tag;
  logic         read_tag_valid;

  // the row being emitted
  logic         row_pending;
  logic [9:0]   row_tag;
  logic         row_needs_read;
  logic         last_write;
  logic         emit_write;
  logic         emit_read;
  logic         emit_done;
  logic [2:0]   next_row;
  logic [2:0]   first_row;
  logic         ride;
  logic [127:0] built_row;
  logic [63:0]  built_bitmap;
  logic [3:0]   rows_above;
  logic [2:0]   emit_target;
  logic [9:0]   ride_tag;
  logic [8:0]   ride_addr;

  assign row = emit_row[1:0];
  assign row_pending = (pass_state == P_EMIT) && !emit_row[2];
  assign row_tag = {pass.level32, pass.chunk, group, row};
  assign row_needs_read = row_read[row] && !(read_tag_valid && (read_tag == row_tag));
  assign rows_above = row_write & ~((4'd2 << row) - 4'd1);
  assign last_write = (group == last_group) && (rows_above == 4'd0);
  assign emit_write = row_pending && row_write[row] && !read_wait && !row_needs_read;
  assign emit_read = row_pending && row_write[row] && !read_wait && row_needs_read;
  assign ride = pass.ride && last_write && own_empty32[pass.chunk];
  assign emit_done = (pass_state == P_EMIT) && (emit_step >= 3'd3)
                     && (emit_row[2] || (emit_write && (rows_above == 4'd0)));

  // rows with nothing to write take no cycle
  always_comb begin
    next_row = 3'd4;
    first_row = 3'd4;
    for (int q = 3; q >= 0; q--) begin
      if (rows_above[q]) begin
        next_row = 3'(q);
      end
      if (group_row_write[q]) begin
        first_row = 3'(q);
      end
    end
  end

  assign emit_target = pass.level32 ? TGT_LEVEL32 : TGT_LEVEL24;
  assign ride_tag = {1'b0, chunk24, entry24[7:5], entry24[4:3]};
  assign ride_addr = {chunk24, entry24[7:3]};

  lpm_engine_row_builder u_builder (
    .row                (row),
    .entry_class        (entry_class),
    .child              (child),
    .value_next_hop     (pass.value_next_hop),
    .inherited_next_hop (pass.inherited_next_hop),
    .read_row           (read_row),
    .old_codes          (old_codes),
    .new_codes          (new_codes),
    .entry_row          (built_row),
    .bitmap_row         (built_bitmap)
  );

  // shadows
  logic        shadow24_ce;
  logic        shadow24_we;
  logic [7:0]  shadow24_addr;
  logic [63:0] shadow24_wdata;
  logic [63:0] shadow24_rdata;
  logic        shadow32_ce;
  logic        shadow32_we;
  logic [7:0]  shadow32_addr;
  logic [63:0] shadow32_wdata;
  logic [63:0] shadow32_rdata;
  logic        shadow_read;
  logic        shadow_read_half;
  logic        capture_valid;
  logic        capture_half;
  logic        capture_level32;
  logic [7:0]  clear_addr;

  lpm_sram_256x64 u_shadow24 (
    .clk   (clk),
    .ce    (shadow24_ce),
    .we    (shadow24_we),
    .addr  (shadow24_addr),
    .wdata (shadow24_wdata),
    .rdata (shadow24_rdata)
  );

  lpm_sram_256x64 u_shadow32 (
    .clk   (clk),
    .ce    (shadow32_ce),
    .we    (shadow32_we),
    .addr  (shadow32_addr),
    .wdata (shadow32_wdata),
    .rdata (shadow32_rdata)
  );

  // shadow port: the clear, the parent's row, or the pass (reads ahead, then writes back)
  logic       pass_ce;
  logic       pass_we;
  logic [7:0] pass_addr;

  always_comb begin
    pass_ce = 1'b0;
    pass_we = 1'b0;
    pass_addr = {pass.chunk, group, 1'b0};
    shadow_read = 1'b0;
    shadow_read_half = 1'b0;
    if (pass_state == P_FETCH && !fetch_step[1]) begin
      pass_ce = 1'b1;
      pass_addr = {pass.chunk, group, fetch_step[0]};
      shadow_read = 1'b1;
      shadow_read_half = fetch_step[0];
    end
    if (pass_state == P_EMIT && !emit_step[2]) begin
      if (!emit_step[1] && (group != last_group)) begin
        pass_ce = 1'b1;
        pass_addr = {pass.chunk, group + 3'd1, emit_step[0]};
        shadow_read = 1'b1;
        shadow_read_half = emit_step[0];
      end
      if (emit_step[1] && row_dirty[emit_step[0]]) begin
        pass_ce = 1'b1;
        pass_we = 1'b1;
        pass_addr = {pass.chunk, group, emit_step[0]};
      end
    end
  end

  always_comb begin
    shadow24_ce = 1'b0;
    shadow24_we = 1'b0;
    shadow24_addr = pass_addr;
    shadow24_wdata = emit_step[0] ? new_rows[127:64] : new_rows[63:0];
    shadow32_ce = 1'b0;
    shadow32_we = 1'b0;
    shadow32_addr = pass_addr;
    shadow32_wdata = shadow24_wdata;
    if (state == ST_CLEAR) begin
      shadow24_ce = rst_n;
      shadow24_we = 1'b1;
      shadow24_addr = clear_addr;
      shadow24_wdata = '0;
      shadow32_ce = rst_n;
      shadow32_we = 1'b1;
      shadow32_addr = clear_addr;
      shadow32_wdata = '0;
    end else if (state == ST_PARENT_READ) begin
      shadow24_ce = !read_wait;
      shadow24_addr = {chunk24, entry24[7:4]};
    end else begin
      shadow24_ce = pass_ce && !pass.level32;
      shadow24_we = pass_we;
      shadow32_ce = pass_ce && pass.level32;
      shadow32_we = pass_we;
    end
  end

  // Register the macro output before any logic. The capture runs one cycle behind the read.
  logic raw_clk;
  logic raw_capture;

  assign raw_capture = capture_valid;

  lpm_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_capture),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (!capture_half) begin
      shadow_rows[63:0] <= capture_level32 ? shadow32_rdata : shadow24_rdata;
    end else begin
      shadow_rows[127:64] <= capture_level32 ? shadow32_rdata : shadow24_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
      capture_level32 <= 1'b0;
    end else begin
      capture_valid <= shadow_read || (state == ST_PARENT_READ && !read_wait);
      capture_half <= shadow_read_half;
      capture_level32 <= pass.level32 && (state != ST_PARENT_READ);
    end
  end

  // computed group, held while its rows are emitted
  logic computed_clk;

  lpm_clock_gate u_computed_gate (
    .clk         (clk),
    .enable      (pass_state == P_COMPUTE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (computed_clk)
  );

  always_ff @(posedge computed_clk) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read <= '0;
      row_dirty <= '0;
    end else begin
      row_write <= group_row_write;
      row_read <= group_row_read;
      row_dirty <= group_row_dirty;
    end
    new_rows <= group_new_rows;
    affected <= group_affected;
    entry_class <= group_class;
    old_codes <= group_old_codes;
    new_codes <= group_new_codes;
  end

  assign own_write24 = (pass_state == P_COMPUTE) && !pass.level32
                       && ((pass.mode == MODE_ADD) || (pass.mode == MODE_DELETE));
  assign own_write32 = (pass_state == P_COMPUTE) && pass.level32
                       && ((pass.mode == MODE_ADD) || (pass.mode == MODE_DELETE));

  // pass sequencer
  logic [2:0] first_group;
  logic [2:0] final_group;

  assign first_group = pass.fill ? 3'd0 : (pass.base[7:5] & pass.mask[7:5]);
  assign final_group = pass.fill ? 3'd7 : (pass.base[7:5] | ~pass.mask[7:5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= P_IDLE;
      group <= '0;
      last_group <= '0;
      fetch_step <= '0;
      emit_step <= '0;
      emit_row <= '0;
      pass_affected <= 1'b0;
      child_mask <= '0;
    end else begin
      case (pass_state)
        P_IDLE: begin
          if (pass_go) begin
            group <= first_group;
            last_group <= final_group;
            fetch_step <= '0;
            pass_affected <= 1'b0;
            pass_state <= P_FETCH;
          end
        end
        P_FETCH: begin
          fetch_step <= fetch_step + 2'd1;
          if (fetch_step == 2'd2) begin
            pass_state <= P_COMPUTE;
          end
        end
        P_COMPUTE: begin
          if (group_affected != 32'd0) begin
            pass_affected <= 1'b1;
          end
          emit_step <= '0;
          emit_row <= first_row;
          pass_state <= P_EMIT;
        end
        default: begin
          if (!emit_step[2]) begin
            emit_step <= emit_step + 3'd1;
          end
          if (emit_write) begin
            emit_row <= next_row;
          end
          if (emit_done) begin
            if (group == last_group) begin
              pass_state <= P_IDLE;
            end else begin
              group <= group + 3'd1;
              pass_state <= P_COMPUTE;
            end
          end
        end
      endcase

      // level-32 chunks whose parents took a new route, collected as their rows go out
      if (child_clear) begin
        child_mask <= '0;
      end else if (child_take) begin
        child_mask[child_index] <= 1'b0;
      end else if (emit_write && !pass.level32 && (pass.mode != MODE_TOUCH)) begin
        child_mask <= child_mask | pushed;
      end
    end
  end

  always_comb begin
    child_index = '0;
    for (int k = 15; k >= 0; k--) begin
      if (child_mask[k]) begin
        child_index = 4'(k);
      end
    end
  end

  // slot request
  logic         request;
  logic [2:0]   request_wr_target;
  logic [8:0]   request_wr_addr;
  logic [127:0] request_wr_data;
  logic         request_bm_we;
  logic [2:0]   request_rd_target;
  logic [8:0]   request_rd_addr;
  logic [9:0]   request_tag;
  logic         request_clear_last;
  logic         issue;
  logic [40:0]  new_way;
  logic [122:0] new_bucket_row;
  logic [62:0]  tenant_row;
  logic [43:0]  short_row;

  assign tenant_row = {word0[52], key, word1[14], word1[13:0], word1[29], word1[28:15]};
  assign short_row = is_add ? {family, tenant, short_key, length[3:0], KIND_NEXTHOP, next_hop}
                            : 44'd0;

  always_comb begin
    case (way_op)
      WAY_LEAF: new_way = {KIND_NEXTHOP, family, tenant, key[31:16], next_hop};
      WAY_COVER: new_way = {KIND_NEXTHOP, family, tenant, key[31:16], cover_next_hop};
      WAY_PIVOT: new_way = {KIND_PIVOT, family, tenant, key[31:16], 10'd0, chunk24};
      default: new_way = '0;
    endcase
    for (int w = 0; w < 3; w++) begin
      new_bucket_row[41*w +: 41] = (way_index == 2'(w)) ? new_way : bucket_row[41*w +: 41];
    end
  end

  always_comb begin
    request = 1'b0;
    request_wr_target = TGT_NONE;
    request_wr_addr = '0;
    request_wr_data = '0;
    request_bm_we = 1'b0;
    request_rd_target = TGT_NONE;
    request_rd_addr = '0;
    request_tag = row_tag;
    request_clear_last = 1'b0;
    case (state)
      ST_CLEAR: begin
        request = rst_n;
        request_wr_target = TGT_CLEAR;
        request_wr_addr = {1'b0, clear_addr};
        request_clear_last = (clear_addr == 8'hFF);
      end
      ST_TENANT: begin
        request = 1'b1;
        request_wr_target = TGT_TENANT;
        request_wr_addr = {1'b0, tenant};
        request_wr_data = {65'd0, tenant_row};
      end
      ST_SHORT_WRITE: begin
        request = found_match || (is_add && found_free);
        request_wr_target = TGT_SHORT;
        request_wr_addr = {4'd0, short_index};
        request_wr_data = {84'd0, short_row};
      end
      ST_BUCKET_READ: begin
        request = 1'b1;
        request_rd_target = TGT_LEVEL16;
        request_rd_addr = {1'b0, bucket};
      end
      ST_PARENT_READ: begin
        request = 1'b1;
        request_rd_target = TGT_LEVEL24;
        request_rd_addr = ride_addr;
        request_tag = ride_tag;
      end
      ST_WRITE16: begin
        request = 1'b1;
        request_wr_target = TGT_LEVEL16;
        request_wr_addr = {1'b0, bucket};
        request_wr_data = {5'd0, new_bucket_row};
      end
      ST_PASS: begin
        request = emit_write || emit_read;
        if (emit_write) begin
          request_wr_target = emit_target;
          request_wr_addr = {pass.chunk, group, row};
          request_wr_data = built_row;
          request_bm_we = 1'b1;
          if (ride) begin
            request_rd_target = TGT_LEVEL24;
            request_rd_addr = ride_addr;
            request_tag = ride_tag;
          end
        end else begin
          request_rd_target = emit_target;
          request_rd_addr = {pass.chunk, group, row};
        end
      end
      default: begin
      end
    endcase
    issue = request && !read_wait;
  end

  // read pipe: one with no request offered, else the next in turn
  logic [1:0] idle_pipe;
  logic       any_idle;
  logic [1:0] turn;

  always_comb begin
    any_idle = 1'b0;
    idle_pipe = turn;
    for (int p = 3; p >= 0; p--) begin
      if (!req_offered[p]) begin
        any_idle = 1'b1;
        idle_pipe = 2'(p);
      end
    end
  end

  // slot registers
  logic slot_clk;
  logic slot_read;

  assign slot_read = issue && (request_rd_target != TGT_NONE);

  lpm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_wr_target <= TGT_NONE;
      slot_bm_we <= 1'b0;
      slot_rd_target <= TGT_NONE;
      slot_rd_pipe <= '0;
      slot_clear_last <= 1'b0;
    end else begin
      slot_wr_target <= request_wr_target;
      slot_bm_we <= request_bm_we;
      slot_rd_target <= request_rd_target;
      slot_rd_pipe <= idle_pipe;
      slot_clear_last <= request_clear_last;
    end
  end

  // addresses and data count only with a slot
  always_ff @(posedge slot_clk) begin
    slot_wr_addr <= request_wr_addr;
    slot_wr_data <= request_wr_data;
    slot_bm_addr <= {pass.chunk, group};
    slot_bm_data <= request_bm_we ? built_bitmap : 64'd0;
    slot_rd_addr <= request_rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      turn <= '0;
      read_wait <= 1'b0;
      read_to_bucket <= 1'b0;
      read_tag <= '0;
      read_tag_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
      if (slot_read && !any_idle) begin
        turn <= turn + 2'd1;
      end
      if (slot_read) begin
        read_wait <= 1'b1;
        read_to_bucket <= (request_rd_target == TGT_LEVEL16);
        read_tag <= request_tag;
        read_tag_valid <= 1'b0;
      end else if (read_wait && rbk_valid) begin
        read_wait <= 1'b0;
        read_tag_valid <= !read_to_bucket;
      end else if (emit_write && (read_tag == row_tag)) begin
        read_tag_valid <= 1'b0;
      end else if (state == ST_IDLE) begin
        read_tag_valid <= 1'b0;
      end
    end
  end

  // read data, one register for the bucket and one for a chunk row
  logic bucket_clk;
  logic read_clk;

  lpm_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (read_wait && rbk_valid && read_to_bucket),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_wait && rbk_valid && !read_to_bucket),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_row <= rbk_data[122:0];
  end

  always_ff @(posedge read_clk) begin
    read_row <= rbk_data;
  end

  // pass set-ups
  pass_t pass_push24;
  pass_t pass_add24;
  pass_t pass_new24;
  pass_t pass_delete24;
  pass_t pass_add32;
  pass_t pass_new32;
  pass_t pass_new24_32;
  pass_t pass_touch24;
  pass_t pass_delete32;
  pass_t pass_child;
  logic [3:0] parent_length;
  logic [3:0] parent_inherited;
  logic [1:0] parent_lane_kind;
  logic [13:0] parent_lane_next_hop;

  assign parent_length = shadow_rows[4*entry24[3:0] +: 4];
  assign parent_inherited = (parent_length != 4'd0) ? parent_length + 4'd1 : chunk24_inherited;
  assign parent_lane_kind = read_row[16*entry24[2:0] + 14 +: 2];
  assign parent_lane_next_hop = (parent_lane_kind == KIND_EMPTY) ? 14'd0
                                : read_row[16*entry24[2:0] +: 14];
  assign leaf_inherited = way_match ? 4'd1 : 4'd0;

  always_comb begin
    pass_push24 = '0;
    pass_push24.chunk = chunk24;
    pass_push24.mode = MODE_PUSH;
    pass_push24.inherited_old = chunk24_inherited;
    pass_push24.inherited_new = is_add ? 4'd1 : 4'd0;
    pass_push24.value_next_hop = is_add ? next_hop : 14'd0;

    pass_add24 = '0;
    pass_add24.chunk = chunk24;
    pass_add24.mode = MODE_ADD;
    pass_add24.base = entry24;
    pass_add24.mask = mask24;
    pass_add24.code = code24;
    pass_add24.inherited_old = chunk24_inherited;
    pass_add24.inherited_new = chunk24_inherited;
    pass_add24.value_next_hop = next_hop;

    pass_new24 = pass_add24;
    pass_new24.chunk = free24_index;
    pass_new24.fill = 1'b1;
    pass_new24.inherited_old = leaf_inherited;
    pass_new24.inherited_new = leaf_inherited;
    pass_new24.inherited_next_hop = leaf_next_hop;

    // A delete writes only rows that hold the deleted length, so a route that does not
    // exist sends no slot and is refused after the pass.
    pass_delete24 = pass_add24;
    pass_delete24.mode = MODE_DELETE;
    pass_delete24.cover_code = cover_code24;
    pass_delete24.value_next_hop = cover_next_hop;

    pass_add32 = '0;
    pass_add32.level32 = 1'b1;
    pass_add32.chunk = chunk32;
    pass_add32.mode = MODE_ADD;
    pass_add32.base = key[7:0];
    pass_add32.mask = mask32;
    pass_add32.code = code32;
    pass_add32.inherited_old = inherited32[chunk32];
    pass_add32.inherited_new = inherited32[chunk32];
    pass_add32.value_next_hop = next_hop;

    pass_new32 = pass_add32;
    pass_new32.chunk = chunk32;
    pass_new32.fill = 1'b1;
    pass_new32.inherited_old = parent_inherited;
    pass_new32.inherited_new = parent_inherited;
    pass_new32.inherited_next_hop = parent_lane_next_hop;

    pass_new24_32 = pass_add32;
    pass_new24_32.chunk = free32_index;
    pass_new24_32.fill = 1'b1;
    pass_new24_32.inherited_old = leaf_inherited;
    pass_new24_32.inherited_new = leaf_inherited;
    pass_new24_32.inherited_next_hop = leaf_next_hop;

    // the parent entry of the level-32 chunk: made a pivot, or given back its route
    pass_touch24 = '0;
    pass_touch24.chunk = chunk24;
    pass_touch24.mode = MODE_TOUCH;
    pass_touch24.fill = (plan == K_NEW24_32);
    pass_touch24.base = entry24;
    pass_touch24.mask = 8'hFF;
    pass_touch24.inherited_old = chunk24_inherited;
    pass_touch24.inherited_new = chunk24_inherited;
    pass_touch24.value_next_hop = cover_next_hop;
    pass_touch24.inherited_next_hop = leaf_next_hop;

    pass_delete32 = pass_add32;
    pass_delete32.mode = MODE_DELETE;
    pass_delete32.ride = 1'b1;
    pass_delete32.cover_code = cover_code32;
    pass_delete32.value_next_hop = cover_next_hop;

    pass_child = '0;
    pass_child.level32 = 1'b1;
    pass_child.chunk = child_index;
    pass_child.mode = MODE_PUSH;
    pass_child.inherited_old = inherited32[child_index];
    pass_child.inherited_new = child_inherited;
    pass_child.value_next_hop = child_next_hop;
  end

  // command sequencer
  logic       refuse;
  logic [2:0] refuse_cause;
  logic [2:0] pending_cause;
  logic [3:0] drain;
  logic       release_pending;
  logic       found_child;
  logic       is_short;
  logic       is16;
  logic       is24;
  logic       length_bad;

  assign is_short = (length < 6'd16);
  assign is16 = (length == 6'd16);
  assign is24 = (length > 6'd16) && (length <= 6'd24);
  assign length_bad = (length > 6'd32) || (!family && (length == 6'd0));

  assign cmd_pop = ((state == ST_IDLE) || (state == ST_POP1)) && (cmd_count != 8'd0);

  // Busy stays up until the last slot has passed the bus stages, so that a lookup
  // taken after busy falls sees the whole command.
  assign busy = (cmd_count != 8'd0) || (state != ST_IDLE) || (drain != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (issue) begin
      drain <= 4'd8;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end
  assign short_write = (state == ST_SHORT_WRITE) && issue;

  // chunk table updates
  always_comb begin
    allocate24 = 1'b0;
    release24 = 1'b0;
    set_inherited24 = 1'b0;
    index24 = chunk24;
    new_inherited24 = way_match;
    allocate32 = 1'b0;
    release32 = 1'b0;
    set_inherited32 = 1'b0;
    index32 = chunk32;
    new_parent32 = {chunk24, entry24};
    new_inherited32 = leaf_inherited;
    child_clear = 1'b0;
    child_take = 1'b0;
    case (state)
      ST_PLAN: begin
        if (!refuse && is16 && way_pivot) begin
          set_inherited24 = 1'b1;
          new_inherited24 = is_add;
        end
        if (!refuse && !way_pivot && !is16 && is_add) begin
          allocate24 = 1'b1;
          index24 = free24_index;
        end
        if (!refuse && !way_pivot && !is16 && !is24 && is_add) begin
          allocate32 = 1'b1;
          index32 = free32_index;
          new_parent32 = {free24_index, entry24};
        end
        child_clear = 1'b1;
      end
      ST_PARENT_WAIT: begin
        if (!read_wait) begin
          allocate32 = 1'b1;
          new_inherited32 = parent_inherited;
        end
      end
      ST_AFTER: begin
        if (plan == K_DELETE32 && !phase && pass_affected && own_empty32[chunk32]) begin
          release32 = 1'b1;
        end
      end
      ST_CHILD: begin
        if (child_mask != 16'd0) begin
          child_take = 1'b1;
          set_inherited32 = 1'b1;
          index32 = child_index;
          new_inherited32 = child_inherited;
        end
      end
      ST_WRITE16: begin
        release24 = release_pending && issue;
      end
      default: begin
      end
    endcase
  end

  // checks of a route command of 16 or more, made in ST_PLAN before any write
  always_comb begin
    refuse = 1'b0;
    refuse_cause = CAUSE_NOT_FOUND;
    if (is_add) begin
      if (!way_match && !way_free) begin
        refuse = 1'b1;
        refuse_cause = CAUSE_BUCKET_FULL;
      end else if (!is16 && !way_pivot && !free24) begin
        refuse = 1'b1;
        refuse_cause = CAUSE_NO_CHUNK24;
      end else if (!is16 && !is24 && !(way_pivot && found_child) && !free32) begin
        refuse = 1'b1;
        refuse_cause = CAUSE_NO_CHUNK32;
      end
    end else begin
      if (!way_match) begin
        refuse = 1'b1;
      end else if (is16 && way_pivot && (chunk24_inherited == 4'd0)) begin
        refuse = 1'b1;
      end else if (!is16 && !way_pivot) begin
        refuse = 1'b1;
      end else if (!is16 && !is24 && !found_child) begin
        refuse = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_CLEAR;
      plan <= K_PUSH16;
      phase <= 1'b0;
      way_op <= WAY_EMPTY;
      word0 <= '0;
      word1 <= '0;
      command_row <= '0;
      bucket <= '0;
      short_key <= '0;
      way_index <= '0;
      way_match <= 1'b0;
      way_free <= 1'b0;
      leaf_next_hop <= '0;
      chunk24 <= '0;
      chunk32 <= '0;
      way_pivot <= 1'b0;
      found_child <= 1'b0;
      found_match <= 1'b0;
      found_match_index <= '0;
      found_free <= 1'b0;
      found_free_index <= '0;
      pass <= '0;
      pass_go <= 1'b0;
      child_inherited <= '0;
      child_next_hop <= '0;
      release_pending <= 1'b0;
      pending_cause <= '0;
      clear_addr <= '0;
      clearing <= 1'b1;
      err_count <= '0;
      err_valid <= 1'b0;
      err_index <= '0;
      err_cause <= '0;
    end else begin
      pass_go <= 1'b0;
      clearing <= (state == ST_CLEAR);

      case (state)
        ST_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hFF) begin
            state <= ST_IDLE;
          end
        end

        ST_IDLE: begin
          release_pending <= 1'b0;
          if (cmd_count != 8'd0) begin
            state <= ST_WORD0;
          end
        end

        ST_WORD0: begin
          word0 <= cmd_data;
          command_row <= cmd_index;
          if ((cmd_data[63:61] == OP_ROUTE_DELETE) || (cmd_data[63:61] == OP_TENANT_SET)) begin
            state <= ST_POP1;
          end else begin
            state <= ST_DECODE;
          end
        end

        ST_POP1: begin
          if (cmd_count != 8'd0) begin
            state <= ST_WORD1;
          end
        end

        ST_WORD1: begin
          word1 <= cmd_data[63:34];
          state <= ST_DECODE;
        end

        ST_DECODE: begin
          bucket <= bucket_hash;
          short_key <= short_prefix;
          if ((opcode != OP_ROUTE_ADD) && (opcode != OP_ROUTE_DELETE)
              && (opcode != OP_TENANT_SET)) begin
            pending_cause <= CAUSE_OPCODE;
            state <= ST_REFUSE;
          end else if (opcode == OP_TENANT_SET) begin
            state <= ST_TENANT;
          end else if (length_bad) begin
            pending_cause <= CAUSE_LENGTH;
            state <= ST_REFUSE;
          end else if (is_short) begin
            state <= ST_SHORT_SEARCH;
          end else begin
            state <= ST_BUCKET_READ;
          end
        end

        ST_TENANT: begin
          if (issue) begin
            state <= ST_DONE;
          end
        end

        ST_SHORT_SEARCH: begin
          found_match <= short_match;
          found_match_index <= short_match_index;
          found_free <= short_free;
          found_free_index <= short_free_index;
          state <= ST_SHORT_WRITE;
        end

        ST_SHORT_WRITE: begin
          if (!found_match && !(is_add && found_free)) begin
            pending_cause <= is_add ? CAUSE_SHORT_FULL : CAUSE_NOT_FOUND;
            state <= ST_REFUSE;
          end else if (issue) begin
            state <= ST_DONE;
          end
        end

        ST_BUCKET_READ: begin
          if (issue) begin
            state <= ST_BUCKET_WAIT;
          end
        end

        ST_BUCKET_WAIT: begin
          if (!read_wait) begin
            state <= ST_WAY;
          end
        end

        ST_WAY: begin
          way_match <= (ways_match != 3'd0);
          way_free <= (ways_free != 3'd0);
          way_index <= (ways_match != 3'd0) ? match_way : free_way;
          leaf_next_hop <= ways_match[0] ? way_value[0]
                           : ways_match[1] ? way_value[1]
                           : ways_match[2] ? way_value[2] : 14'd0;
          state <= ST_CHUNK24;
        end

        ST_CHUNK24: begin
          way_pivot <= way_match && found24;
          chunk24 <= found24_index;
          state <= ST_CHUNK32;
        end

        ST_CHUNK32: begin
          found_child <= found32;
          chunk32 <= found32_index;
          state <= ST_PLAN;
        end

        ST_PLAN: begin
          phase <= 1'b0;
          if (refuse) begin
            pending_cause <= refuse_cause;
            state <= ST_REFUSE;
          end else if (is16) begin
            if (way_pivot) begin
              plan <= K_PUSH16;
              pass <= pass_push24;
              child_inherited <= is_add ? 4'd1 : 4'd0;
              child_next_hop <= is_add ? next_hop : 14'd0;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end else begin
              way_op <= is_add ? WAY_LEAF : WAY_EMPTY;
              state <= ST_WRITE16;
            end
          end else if (is24) begin
            if (!is_add) begin
              plan <= K_DELETE24;
              pass <= pass_delete24;
              child_inherited <= (cover_code24 != 4'd0) ? cover_code24 + 4'd1
                                                        : chunk24_inherited;
              child_next_hop <= cover_next_hop;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end else if (way_pivot) begin
              plan <= K_ADD24;
              pass <= pass_add24;
              child_inherited <= code24 + 4'd1;
              child_next_hop <= next_hop;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end else begin
              plan <= K_NEW24;
              chunk24 <= free24_index;
              pass <= pass_new24;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end
          end else begin
            if (!is_add) begin
              plan <= K_DELETE32;
              pass <= pass_delete32;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end else if (way_pivot && found_child) begin
              plan <= K_ADD32;
              pass <= pass_add32;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end else if (way_pivot) begin
              plan <= K_NEW32;
              chunk32 <= free32_index;
              state <= ST_PARENT_READ;
            end else begin
              plan <= K_NEW24_32;
              chunk24 <= free24_index;
              chunk32 <= free32_index;
              pass <= pass_new24_32;
              pass_go <= 1'b1;
              state <= ST_PASS;
            end
          end
        end

        ST_PARENT_READ: begin
          if (issue) begin
            state <= ST_PARENT_WAIT;
          end
        end

        ST_PARENT_WAIT: begin
          if (!read_wait) begin
            pass <= pass_new32;
            pass_go <= 1'b1;
            state <= ST_PASS;
          end
        end

        ST_PASS: begin
          if (!pass_go && (pass_state == P_IDLE)) begin
            state <= ST_AFTER;
          end
        end

        ST_AFTER: begin
          case (plan)
            K_PUSH16, K_ADD24: begin
              state <= ST_CHILD;
            end
            K_DELETE24: begin
              if (!pass_affected && !phase) begin
                pending_cause <= CAUSE_NOT_FOUND;
                state <= ST_REFUSE;
              end else begin
                phase <= 1'b1;
                state <= ST_CHILD;
              end
            end
            K_NEW24: begin
              way_op <= WAY_PIVOT;
              state <= ST_WRITE16;
            end
            K_NEW32: begin
              if (!phase) begin
                phase <= 1'b1;
                pass <= pass_touch24;
                pass_go <= 1'b1;
                state <= ST_PASS;
              end else begin
                state <= ST_DONE;
              end
            end
            K_NEW24_32: begin
              if (!phase) begin
                phase <= 1'b1;
                pass <= pass_touch24;
                pass_go <= 1'b1;
                state <= ST_PASS;
              end else begin
                way_op <= WAY_PIVOT;
                state <= ST_WRITE16;
              end
            end
            K_DELETE32: begin
              if (phase) begin
                state <= ST_RELEASE_CHECK;
              end else if (!pass_affected) begin
                pending_cause <= CAUSE_NOT_FOUND;
                state <= ST_REFUSE;
              end else if (own_empty32[chunk32]) begin
                phase <= 1'b1;
                pass <= pass_touch24;
                pass_go <= 1'b1;
                state <= ST_PASS;
              end else begin
                state <= ST_DONE;
              end
            end
            default: begin
              state <= ST_DONE;
            end
          endcase
        end

        ST_CHILD: begin
          if (child_mask != 16'd0) begin
            pass <= pass_child;
            pass_go <= 1'b1;
            state <= ST_PASS;
          end else if (plan == K_DELETE24) begin
            state <= ST_RELEASE_CHECK;
          end else begin
            state <= ST_DONE;
          end
        end

        ST_RELEASE_CHECK: begin
          if (own_empty24[chunk24] && !chunk24_has_child) begin
            way_op <= (chunk24_inherited != 4'd0) ? WAY_COVER : WAY_EMPTY;
            release_pending <= 1'b1;
            state <= ST_WRITE16;
          end else begin
            state <= ST_DONE;
          end
        end

        ST_WRITE16: begin
          if (issue) begin
            state <= ST_DONE;
          end
        end

        ST_REFUSE: begin
          state <= ST_DONE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase

      if (state == ST_REFUSE) begin
        if (err_count != 16'hFFFF) begin
          err_count <= err_count + 16'd1;
        end
        if (!err_valid) begin
          err_valid <= 1'b1;
          err_index <= command_row;
          err_cause <= pending_cause;
        end
      end
    end
  end

endmodule
