// chunk table of one level: use, parent, inherited length and bitmap groups with own routes
module lpm_engine_chunk_table #(
  parameter int PARENT_BITS = 10,
  parameter int INHERITED_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // search by parent and for a free chunk
  input  logic [PARENT_BITS-1:0]    find_parent,
  output logic                      found,
  output logic [3:0]                found_index,
  output logic                      free,
  output logic [3:0]                free_index,
  // state
  output logic [15:0]               in_use,
  output logic [PARENT_BITS-1:0]    parent [16],
  output logic [INHERITED_BITS-1:0] inherited [16],
  output logic [15:0]               own_empty,
  // updates, at most one of allocate, release and set_inherited at a time
  input  logic                      allocate,
  input  logic                      release_chunk,
  input  logic                      set_inherited,
  input  logic [3:0]                index,
  input  logic [PARENT_BITS-1:0]    new_parent,
  input  logic [INHERITED_BITS-1:0] new_inherited,
  input  logic                      own_write,
  input  logic [3:0]                own_chunk,
  input  logic [2:0]                own_group,
  input  logic                      own_any
);

  logic [15:0] hit;

  // Updates take effect one cycle late, which keeps the sequencer's decode off the gate
  // enables. Nothing reads a table in the cycle after it is changed.
  logic                   update_allocate;
  logic                   update_release;
  logic                   update_inherited;
  logic [3:0]             update_index;
  logic [PARENT_BITS-1:0] update_parent;
  logic [INHERITED_BITS-1:0] update_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_allocate <= 1'b0;
      update_release <= 1'b0;
      update_inherited <= 1'b0;
    end else begin
      update_allocate <= allocate;
      update_release <= release_chunk;
      update_inherited <= set_inherited;
    end
    update_index <= index;
    update_parent <= new_parent;
    update_value <= new_inherited;
  end

  for (genvar k = 0; k < 16; k++) begin : g_chunk
    logic                   chunk_clk;
    logic                   select;
    logic                   own_select;
    logic                   chunk_in_use;
    logic [PARENT_BITS-1:0] chunk_parent;
    logic [INHERITED_BITS-1:0] chunk_inherited;
    logic [7:0]             chunk_own;

    assign select = (update_index == 4'(k)) && (update_allocate || update_release || update_inherited);
    assign own_select = own_write && (own_chunk == 4'(k));

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (select || own_select || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      if (!rst_n) begin
        chunk_in_use <= 1'b0;
        chunk_parent <= '0;
        chunk_inherited <= '0;
        chunk_own <= '0;
      end else begin
        if (select && update_allocate) begin
          chunk_in_use <= 1'b1;
          chunk_parent <= update_parent;
          chunk_inherited <= update_value;
          chunk_own <= '0;
        end
        if (select && update_release) begin
          chunk_in_use <= 1'b0;
        end
        if (select && update_inherited) begin
          chunk_inherited <= update_value;
        end
        if (own_select) begin
          chunk_own[own_group] <= own_any;
        end
      end
    end

    assign in_use[k] = chunk_in_use;
    assign parent[k] = chunk_parent;
    assign inherited[k] = chunk_inherited;
    assign own_empty[k] = (chunk_own == '0);
    assign hit[k] = chunk_in_use && (chunk_parent == find_parent);
  end

  // first hit and first free chunk
  always_comb begin
    found = 1'b0;
    found_index = '0;
    free = 1'b0;
    free_index = '0;
    for (int k = 15; k >= 0; k--) begin
      if (hit[k]) begin
        found = 1'b1;
        found_index = 4'(k);
      end
      if (!in_use[k]) begin
        free = 1'b1;
        free_index = 4'(k);
      end
    end
  end

endmodule
