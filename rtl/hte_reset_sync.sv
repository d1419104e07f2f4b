// Reset synchronizer: asserted asynchronously, released after two clk edges
module hte_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The tester drives reset directly, so these two flops can stay off the scan chains
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
