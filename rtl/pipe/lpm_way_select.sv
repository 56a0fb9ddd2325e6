// level-16 way compare and select
module lpm_way_select (
  input  logic [122:0] bucket_row,
  input  logic [15:0]  key_high,
  input  logic [7:0]   tenant,
  input  logic         family,
  output logic         hit,
  output logic [1:0]   kind,
  output logic [13:0]  value
);

  logic [lpm_pkg::WAYS-1:0]       match;
  logic [lpm_pkg::WAYS-1:0]       select;
  logic [lpm_pkg::WAYS-1:0][1:0]  way_kind;
  logic [lpm_pkg::WAYS-1:0][13:0] way_value;

  for (genvar way = 0; way < lpm_pkg::WAYS; way++) begin : g_way
    logic [40:0] entry;

    assign entry = bucket_row[41*way +: 41];
    assign way_kind[way] = entry[40:39];
    assign way_value[way] = entry[13:0];
    assign match[way] = (entry[40:39] != lpm_pkg::KIND_EMPTY) && (entry[38] == family) && (entry[37:30] == tenant) && (entry[29:14] == key_high);
  end

  // lowest matching way wins
  assign select[0] = match[0];
  assign select[1] = match[1] && !match[0];
  assign select[2] = match[2] && !match[1] && !match[0];

  assign hit = |match;
  assign kind = ({2{select[0]}} & way_kind[0]) | ({2{select[1]}} & way_kind[1]) | ({2{select[2]}} & way_kind[2]);
  assign value = ({14{select[0]}} & way_value[0]) | ({14{select[1]}} & way_value[1]) | ({14{select[2]}} & way_value[2]);

endmodule
