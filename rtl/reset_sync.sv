// Reset synchronizer with asynchronous assertion and release after two edges.
module reset_sync (
  input  logic clk,
  input  logic pin_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic       clear_n;
  logic [1:0] stages;

  // Test mode holds the reset inactive, also while the chain shifts through these flops
  assign clear_n = pin_reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign reset_n = stages[1] | test_mode;

endmodule
