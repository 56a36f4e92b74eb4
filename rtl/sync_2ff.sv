// Two-flop synchronizer for a level signal.
module sync_2ff (
  input  logic clk,
  input  logic data,
  output logic synced
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data;
    synced <= first_stage;
  end

endmodule
