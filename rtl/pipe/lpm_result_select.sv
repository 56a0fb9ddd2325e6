// Result select. In S2 the root compare, the tenant's default and the level-16
// way give a best result so far and tell whether level 24 decides. The best
// result then takes the short-table result in S3, a level-24 hit in S4 and a
// level-32 hit in S6, each ranking above what came before, and the response
// registers are loaded at edge 7.
module lpm_result_select (
  input  logic        clk,
  input  logic        rst_n,

  // S2
  input  logic        family,
  input  logic [31:0] root_address,
  input  logic [62:0] tenant_row,
  input  logic        way_hit,
  input  logic [1:0]  way_kind,
  input  logic [13:0] way_value,
  output logic        level24_decides,

  // S3
  input  logic        short_found,
  input  logic [13:0] short_next_hop,

  // S4
  input  logic [1:0]  level24_kind,
  input  logic [13:0] level24_value,
  input  logic [1:0]  level24_code,
  output logic        level32_decides,

  // S6
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_tag,
  input  logic [1:0]  level32_kind,
  input  logic [13:0] level32_value,
  input  logic [1:0]  level32_code,

  // response
  output logic        rsp_valid,
  output logic [7:0]  rsp_tag,
  output logic [13:0] rsp_nexthop,
  output logic [2:0]  rsp_level
);

  import lpm_pkg::*;

  // origin code to response level, code 0 keeping the stage's own level
  function automatic logic [2:0] code_level(input logic [1:0] code, input logic [2:0] own_level);
    case (code)
      ORIGIN_LEVEL16: code_level = LEVEL_16;
      ORIGIN_LEVEL24: code_level = LEVEL_24;
      ORIGIN_LEVEL32: code_level = LEVEL_32;
      default: code_level = own_level;
    endcase
  endfunction

  // tenant directory fields
  logic        root_ok;
  logic        default_valid;
  logic [13:0] default_next_hop;

  assign root_ok = !family || (tenant_row[62] && (tenant_row[61:30] == root_address));
  assign default_valid = family ? tenant_row[29] : tenant_row[14];
  assign default_next_hop = family ? tenant_row[28:15] : tenant_row[13:0];

  // level 16, where a group reads as a next hop
  logic level16_leaf;

  assign level16_leaf = root_ok && way_hit && (way_kind == KIND_NEXTHOP || way_kind == KIND_GROUP);
  assign level24_decides = root_ok && way_hit && (way_kind == KIND_PIVOT);

  // S3
  logic [13:0] best_next_hop_s3;
  logic [2:0]  best_level_s3;
  logic        short_allowed_s3;
  logic        decides_s3;

  always_ff @(posedge clk) begin
    if (level16_leaf) begin
      best_next_hop_s3 <= way_value;
      best_level_s3 <= LEVEL_16;
    end else if (default_valid) begin
      best_next_hop_s3 <= default_next_hop;
      best_level_s3 <= LEVEL_DEFAULT;
    end else begin
      best_next_hop_s3 <= 14'd0;
      best_level_s3 <= LEVEL_MISS;
    end
    short_allowed_s3 <= root_ok && !level16_leaf;
    decides_s3 <= level24_decides;
  end

  // S4, the short result ranks above the default
  logic [13:0] best_next_hop_s4;
  logic [2:0]  best_level_s4;
  logic        decides_s4;

  always_ff @(posedge clk) begin
    if (short_found && short_allowed_s3) begin
      best_next_hop_s4 <= short_next_hop;
      best_level_s4 <= LEVEL_SHORT;
    end else begin
      best_next_hop_s4 <= best_next_hop_s3;
      best_level_s4 <= best_level_s3;
    end
    decides_s4 <= decides_s3;
  end

  // S5, level 24
  logic        level24_hit;
  logic [13:0] best_next_hop_s5;
  logic [2:0]  best_level_s5;
  logic        decides_s5;

  assign level24_hit = decides_s4 && (level24_kind == KIND_NEXTHOP || level24_kind == KIND_GROUP);
  assign level32_decides = decides_s4 && (level24_kind == KIND_PIVOT);

  always_ff @(posedge clk) begin
    if (level24_hit) begin
      best_next_hop_s5 <= level24_value;
      best_level_s5 <= code_level(level24_code, LEVEL_24);
    end else begin
      best_next_hop_s5 <= best_next_hop_s4;
      best_level_s5 <= best_level_s4;
    end
    decides_s5 <= level32_decides;
  end

  // S6
  logic [13:0] best_next_hop_s6;
  logic [2:0]  best_level_s6;
  logic        decides_s6;

  always_ff @(posedge clk) begin
    best_next_hop_s6 <= best_next_hop_s5;
    best_level_s6 <= best_level_s5;
    decides_s6 <= decides_s5;
  end

  // response, level 32 on top, where a kind 2 entry reads as empty
  logic level32_hit;

  assign level32_hit = decides_s6 && (level32_kind == KIND_NEXTHOP || level32_kind == KIND_GROUP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= lookup_valid;
    end
  end

  // The data outputs are zero while rsp_valid is low, but for the first
  // cycle of a reset. The reset is kept off this path because it would
  // otherwise join the lane decode of the last stage.
  always_ff @(posedge clk) begin
    if (!lookup_valid) begin
      rsp_tag <= 8'd0;
      rsp_nexthop <= 14'd0;
      rsp_level <= LEVEL_MISS;
    end else if (level32_hit) begin
      rsp_tag <= lookup_tag;
      rsp_nexthop <= level32_value;
      rsp_level <= code_level(level32_code, LEVEL_32);
    end else begin
      rsp_tag <= lookup_tag;
      rsp_nexthop <= best_next_hop_s6;
      rsp_level <= best_level_s6;
    end
  end

endmodule
