// Reset synchronizer for one clock domain
module kfme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The flops have no reset of their own, so assertion is also taken at an
  // edge and no flop or port behind this reset changes between edges.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Scan drives the reset directly
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
