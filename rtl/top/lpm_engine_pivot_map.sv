// level-24 pivots found from the level-32 chunk table: flags of a bitmap group, children of one row
module lpm_engine_pivot_map (
  input  logic [15:0] in_use,
  input  logic [11:0] parent [16],
  input  logic [3:0]  chunk,
  input  logic [2:0]  group,
  input  logic [1:0]  row,
  input  logic [7:0]  row_affected,
  output logic [31:0] pivot,
  output logic [3:0]  child [8],
  output logic [15:0] pushed
);

  logic [15:0] group_hit;
  logic [15:0] row_hit;

  for (genvar k = 0; k < 16; k++) begin : g_chunk
    assign group_hit[k] = in_use[k] && (parent[k][11:8] == chunk) && (parent[k][7:5] == group);
    assign row_hit[k] = group_hit[k] && (parent[k][4:3] == row);
    assign pushed[k] = row_hit[k] && row_affected[parent[k][2:0]];
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      pivot[j] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (group_hit[k] && (parent[k][4:0] == 5'(j))) begin
          pivot[j] = 1'b1;
        end
      end
    end
  end

  // a level-24 entry has at most one child, so an OR of the indices is enough
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      child[lane] = '0;
      for (int k = 0; k < 16; k++) begin
        if (row_hit[k] && (parent[k][2:0] == 3'(lane))) begin
          child[lane] = child[lane] | 4'(k);
        end
      end
    end
  end

endmodule
