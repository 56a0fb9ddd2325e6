// longest of a few short-prefix candidates, length 0 meaning none
module lpm_short_reduce #(
  parameter int CANDIDATES = 6
) (
  input  logic [CANDIDATES-1:0][3:0]  length,
  input  logic [CANDIDATES-1:0][13:0] value,
  output logic [3:0]                  best_length,
  output logic [13:0]                 best_value
);

  // Every pair is compared at once, and the candidate that no other one
  // beats drives a one-hot AND-OR select. This keeps the reduction to one
  // compare deep, where a tree of pairs would chain three.
  logic [CANDIDATES-1:0] winner;

  for (genvar mine = 0; mine < CANDIDATES; mine++) begin : g_candidate
    logic [CANDIDATES-1:0] beaten;

    // equal lengths go to the lower index
    for (genvar other = 0; other < CANDIDATES; other++) begin : g_other
      if (other < mine) begin : g_lower
        assign beaten[other] = length[other] >= length[mine];
      end else if (other > mine) begin : g_higher
        assign beaten[other] = length[other] > length[mine];
      end else begin : g_self
        assign beaten[other] = 1'b0;
      end
    end

    assign winner[mine] = (length[mine] != 4'd0) && !(|beaten);
  end

  always_comb begin
    best_length = 4'd0;
    best_value = 14'd0;
    for (int index = 0; index < CANDIDATES; index++) begin
      best_length = best_length | ({4{winner[index]}} & length[index]);
      best_value = best_value | ({14{winner[index]}} & value[index]);
    end
  end

endmodule
