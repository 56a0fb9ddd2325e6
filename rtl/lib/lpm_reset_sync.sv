// reset synchronizer, both edges synchronous
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Plain flops sample the pin, so assertion is synchronous too. An
  // asynchronous clear here would reach the logic inside its setup window.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
