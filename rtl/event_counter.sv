// Wrapping 32-bit event counter on its own clock gate.
module event_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        count,      // count in this cycle
  input  logic        double,     // by two instead of one
  output logic [31:0] total
);

  logic clk_count;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (count),
    .scan_en   (scan_en),
    .gated_clk (clk_count)
  );

  always_ff @(posedge clk_count or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
    end else begin
      total <= total + {30'd0, double, !double};
    end
  end

endmodule
