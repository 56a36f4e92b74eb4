// Marks where each accepted crossing stands in the pipeline.
module crossing_track (
  input  logic clk,
  input  logic reset_n,
  input  logic input_a,
  input  logic input_b,
  output logic compare_load,    // the plane staging holds both halves of a crossing
  output logic crossbar_load,
  output logic hold_load,       // the fits hold phase A results
  output logic winner_load,
  output logic winner_shift,
  output logic busy
);

  // stage[k] is set when a crossing's cycle A was taken k edges ago
  logic [15:2] stage;

  // The stages drive clock-gate enables and table selects, so a reset clears them at an edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[14:2], input_b};
    end
  end

  assign compare_load = stage[2];
  assign crossbar_load = stage[4];
  assign hold_load = stage[10];
  assign winner_load = stage[12];
  assign winner_shift = stage[13];
  assign busy = input_a | input_b | (|stage);

endmodule
