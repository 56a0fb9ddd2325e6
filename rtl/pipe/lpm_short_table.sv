// The short-prefix table holds routes of key length 0 to 15 in flops and
// matches every lookup against all of them at once. The hit vector is
// registered at edge 1, groups of six entries are reduced to their longest hit
// at edge 2, and the group winners to one result at edge 3. Entries of length 0
// (the IPv6 root route) are reduced apart and answer only when no longer entry
// hits.
module lpm_short_table #(
  parameter int SHORT_ENTRIES = lpm_pkg::SHORT_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write port, from the slot in S0
  input  logic        write,
  input  logic [4:0]  write_index,
  // verilator lint_off UNUSEDSIGNAL
  // bit 15, the upper kind bit, matters only to the final revision
  input  logic [43:0] write_data,
  // verilator lint_on UNUSEDSIGNAL

  // lookup in S0, with the top 15 key bits of either family
  input  logic [14:0] ipv4_prefix,
  input  logic [14:0] ipv6_prefix,
  input  logic [7:0]  tenant,
  input  logic        family,

  // result of the lookup in S3
  output logic        found,
  output logic [13:0] next_hop
);

  localparam int GROUP_SIZE = 6;
  localparam int GROUPS = (SHORT_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [SHORT_ENTRIES-1:0]       entry_live;
  logic [SHORT_ENTRIES-1:0][13:0] entry_next_hop;
  logic [SHORT_ENTRIES-1:0][3:0]  entry_length;
  logic [SHORT_ENTRIES-1:0][14:0] entry_prefix;
  logic [SHORT_ENTRIES-1:0][7:0]  entry_tenant;
  logic [SHORT_ENTRIES-1:0]       entry_family;

  logic [SHORT_ENTRIES-1:0] hit;
  logic [SHORT_ENTRIES-1:0] hit_q;

  // entries
  for (genvar index = 0; index < SHORT_ENTRIES; index++) begin : g_entry
    logic        write_this;
    logic        entry_clk;
    logic        live;
    logic [13:0] next_hop_value;
    logic [3:0]  length;
    logic [14:0] prefix;
    logic [7:0]  owner;
    logic        owner_family;

    assign write_this = write && (write_index == 5'(index));

    lpm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_this || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Only the live bit is reset, which frees the entry. It is the low kind
    // bit, so kinds 1 and 3 match and kinds 0 and 2 never do.
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        live <= 1'b0;
      end else begin
        live <= write_data[14];
      end
    end

    always_ff @(posedge entry_clk) begin
      next_hop_value <= write_data[13:0];
      length <= write_data[19:16];
      prefix <= write_data[34:20];
      owner <= write_data[42:35];
      owner_family <= write_data[43];
    end

    assign entry_live[index] = live;
    assign entry_next_hop[index] = next_hop_value;
    assign entry_length[index] = length;
    assign entry_prefix[index] = prefix;
    assign entry_tenant[index] = owner;
    assign entry_family[index] = owner_family;
  end

  // compare
  for (genvar index = 0; index < SHORT_ENTRIES; index++) begin : g_compare
    logic [14:0] care;
    logic        prefix_match;

    // prefix bit j holds key[17+j] and counts when it lies within the length
    for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_care
      assign care[bit_index] = entry_length[index] > 4'(14 - bit_index);
    end

    // The entry's own family picks the key bits. It is a stored bit, so the
    // lookup's family reaches only the equality term, not every XOR.
    logic [14:0] key_prefix;

    assign key_prefix = entry_family[index] ? ipv6_prefix : ipv4_prefix;
    assign prefix_match = ((entry_prefix[index] ^ key_prefix) & care) == 15'd0;

    assign hit[index] = entry_live[index] && (entry_family[index] == family) && (entry_tenant[index] == tenant) && prefix_match;
  end

  always_ff @(posedge clk) begin
    hit_q <= hit;
  end

  // first reduction, within groups
  logic [GROUPS-1:0][3:0]  group_length;
  logic [GROUPS-1:0][13:0] group_value;
  logic [GROUPS-1:0][3:0]  group_length_q;
  logic [GROUPS-1:0][13:0] group_value_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;
    localparam int COUNT = (SHORT_ENTRIES - FIRST < GROUP_SIZE) ? SHORT_ENTRIES - FIRST : GROUP_SIZE;

    logic [COUNT-1:0][3:0]  candidate_length;
    logic [COUNT-1:0][13:0] candidate_value;

    for (genvar member = 0; member < COUNT; member++) begin : g_member
      assign candidate_length[member] = hit_q[FIRST+member] ? entry_length[FIRST+member] : 4'd0;
      assign candidate_value[member] = entry_next_hop[FIRST+member];
    end

    lpm_short_reduce #(
      .CANDIDATES (COUNT)
    ) u_reduce (
      .length      (candidate_length),
      .value       (candidate_value),
      .best_length (group_length[group]),
      .best_value  (group_value[group])
    );
  end

  // root route hits, kept apart
  logic [SHORT_ENTRIES-1:0] root_hit;
  logic [13:0]              root_value;
  logic                     root_found_q;
  logic [13:0]              root_value_q;

  always_comb begin
    root_value = 14'd0;
    for (int index = 0; index < SHORT_ENTRIES; index++) begin
      root_hit[index] = hit_q[index] && (entry_length[index] == 4'd0);
      root_value = root_value | ({14{root_hit[index]}} & entry_next_hop[index]);
    end
  end

  always_ff @(posedge clk) begin
    group_length_q <= group_length;
    group_value_q <= group_value;
    root_found_q <= |root_hit;
    root_value_q <= root_value;
  end

  // second reduction, over the groups
  logic [3:0]  best_length;
  logic [13:0] best_value;

  lpm_short_reduce #(
    .CANDIDATES (GROUPS)
  ) u_reduce (
    .length      (group_length_q),
    .value       (group_value_q),
    .best_length (best_length),
    .best_value  (best_value)
  );

  always_ff @(posedge clk) begin
    found <= (best_length != 4'd0) || root_found_q;
    next_hop <= (best_length != 4'd0) ? best_value : root_value_q;
  end

endmodule
