// Station input registers, crossing detection and the copies of the segment plane.
module segment_input
  import dambulla_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      reset_n,
  input  logic [3:0][101:0]         station_bus,
  input  logic [3:0]                station_valid,
  input  logic                      bx_first,
  input  logic                      run,
  input  logic                      compare_load,    // both staged halves hold one crossing
  input  logic                      crossbar_load,   // the compare copy is in its last cycle
  output logic                      input_a,         // accepted cycle A in the input register
  output logic                      input_b,         // accepted cycle B in the input register
  output logic                      window_idle,
  output segment_t [1:0]            seed,            // slot 0 of stations 1 and 2
  output logic [1:0]                seed_present,
  output segment_t [2:0][5:0]       compare_segments,
  output logic [2:0][1:0]           compare_valid,
  output segment_t [2:0][5:0]       crossbar_segments
);

  // INPUT REGISTER
  segment_t [3:0][2:0] segments;
  logic [3:0]          valid;
  logic                previous_a;
  logic                cycle_a;
  logic                accept_a;

  assign cycle_a = bx_first & !previous_a;
  assign accept_a = cycle_a & run;

  always_ff @(posedge clk) begin
    segments <= station_bus;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      previous_a <= 1'b0;
    end else begin
      valid <= station_valid;
      previous_a <= cycle_a;
    end
  end

  // These drive clock-gate enables and the window tables' chip select, so they take their idle
  // values at the first edge of a reset instead of asynchronously.
  always_ff @(posedge clk) begin
    input_a <= reset_n & accept_a;
    input_b <= reset_n & input_a;
    window_idle <= !reset_n | !(accept_a | input_a);
  end

  // STATION ENABLE POINT
  // Every use of a station valid bit is taken from here on.
  logic [3:0] station_on;
  logic [3:0] present_valid;

  assign station_on = valid;
  assign present_valid = station_on & {4{input_a | input_b}};

  // SEEDS
  assign seed[0] = segments[0][0];
  assign seed[1] = segments[1][0];
  assign seed_present[0] = present_valid[0] & (segments[0][0].quality != 3'd0);
  assign seed_present[1] = present_valid[1] & (segments[1][0].quality != 3'd0);

  // PLANE STAGING
  // The input register holds each cycle for one cycle only, so both halves of the crossing are
  // staged here until the compare copy takes them together.
  logic                clk_half_a;
  logic                clk_half_b;
  segment_t [2:0][2:0] half_a;
  segment_t [2:0][2:0] half_b;
  logic [2:0]          half_a_valid;
  logic [2:0]          half_b_valid;

  clock_gate u_gate_half_a (
    .clk       (clk),
    .enable    (input_a),
    .scan_en   (scan_en),
    .gated_clk (clk_half_a)
  );

  clock_gate u_gate_half_b (
    .clk       (clk),
    .enable    (input_b),
    .scan_en   (scan_en),
    .gated_clk (clk_half_b)
  );

  always_ff @(posedge clk_half_a) begin
    half_a <= segments[3:1];
  end

  always_ff @(posedge clk_half_a or negedge reset_n) begin
    if (!reset_n) begin
      half_a_valid <= '0;
    end else begin
      half_a_valid <= present_valid[3:1];
    end
  end

  always_ff @(posedge clk_half_b) begin
    half_b <= segments[3:1];
  end

  always_ff @(posedge clk_half_b or negedge reset_n) begin
    if (!reset_n) begin
      half_b_valid <= '0;
    end else begin
      half_b_valid <= present_valid[3:1];
    end
  end

  // COMPARE COPY
  logic clk_compare;

  clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (compare_load),
    .scan_en   (scan_en),
    .gated_clk (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    for (int station = 0; station < 3; station++) begin
      compare_segments[station] <= {half_b[station], half_a[station]};
    end
  end

  always_ff @(posedge clk_compare or negedge reset_n) begin
    if (!reset_n) begin
      compare_valid <= '0;
    end else begin
      for (int station = 0; station < 3; station++) begin
        compare_valid[station] <= {half_b_valid[station], half_a_valid[station]};
      end
    end
  end

  // CROSSBAR COPY
  logic clk_crossbar;

  clock_gate u_gate_crossbar (
    .clk       (clk),
    .enable    (crossbar_load),
    .scan_en   (scan_en),
    .gated_clk (clk_crossbar)
  );

  // The match is already decided here, so this copy carries no valid bits
  always_ff @(posedge clk_crossbar) begin
    crossbar_segments <= compare_segments;
  end

endmodule
