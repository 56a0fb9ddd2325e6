// one entry row of a bitmap group and that group's bitmap row as it stands after the row
module lpm_engine_row_builder
  import lpm_pkg::*;
  import lpm_engine_pkg::*;
(
  input  logic [1:0]   row,
  input  logic [2:0]   entry_class [32],
  input  logic [3:0]   child [8],
  input  logic [13:0]  value_next_hop,
  input  logic [13:0]  inherited_next_hop,
  input  logic [127:0] read_row,
  input  logic [63:16] old_codes,
  input  logic [63:0]  new_codes,
  output logic [127:0] entry_row,
  output logic [63:0]  bitmap_row
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0] lane_class;
    logic [3:0] lane_child;

    assign lane_class = entry_class[{row, 3'(lane)}];
    assign lane_child = child[lane];

    always_comb begin
      case (lane_class)
        CLASS_READ: entry_row[16*lane +: 16] = read_row[16*lane +: 16];
        CLASS_VALUE: entry_row[16*lane +: 16] = {KIND_NEXTHOP, value_next_hop};
        CLASS_INHERIT: entry_row[16*lane +: 16] = {KIND_NEXTHOP, inherited_next_hop};
        CLASS_PIVOT: entry_row[16*lane +: 16] = {KIND_PIVOT, 10'd0, lane_child};
        default: entry_row[16*lane +: 16] = {KIND_EMPTY, 14'd0};
      endcase
    end
  end

  // rows up to this one already carry their new entries
  assign bitmap_row[15:0] = new_codes[15:0];

  for (genvar q = 1; q < 4; q++) begin : g_code
    assign bitmap_row[16*q +: 16] = (row >= 2'(q)) ? new_codes[16*q +: 16] : old_codes[16*q +: 16];
  end

endmodule
