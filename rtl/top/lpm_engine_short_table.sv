// engine copy of the short-prefix keys, searched in parallel
module lpm_engine_short_table #(parameter int ENTRIES = lpm_pkg::SHORT_ENTRIES) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        family,
  input  logic [7:0]  tenant,
  input  logic [3:0]  length,
  input  logic [14:0] prefix,
  output logic        match,
  output logic [4:0]  match_index,
  output logic        free,
  output logic [4:0]  free_index,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic        write_in_use
);

  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] hit;

  // entries, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic        entry_in_use;
    logic        entry_family;
    logic [7:0]  entry_tenant;
    logic [3:0]  entry_length;
    logic [14:0] entry_prefix;

    assign entry_write = write && (write_index == 5'(i));

    lpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_in_use <= 1'b0;
        entry_family <= 1'b0;
        entry_tenant <= '0;
        entry_length <= '0;
        entry_prefix <= '0;
      end else begin
        entry_in_use <= write_in_use;
        entry_family <= family;
        entry_tenant <= tenant;
        entry_length <= length;
        entry_prefix <= prefix;
      end
    end

    assign in_use[i] = entry_in_use;
    assign hit[i] = entry_in_use
                    && (entry_family == family)
                    && (entry_tenant == tenant)
                    && (entry_length == length)
                    && (entry_prefix == prefix);
  end

  // first hit and first free entry
  always_comb begin
    match = 1'b0;
    match_index = '0;
    free = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (hit[i]) begin
        match = 1'b1;
        match_index = 5'(i);
      end
      if (!in_use[i]) begin
        free = 1'b1;
        free_index = 5'(i);
      end
    end
  end

endmodule
