// Weighted fit of curvature and inverse velocity for one lane.
module track_fit
  import dambulla_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset_n,
  input  logic                       match_valid,
  input  logic                       linked,
  input  measurement_t [3:0]         measurement,
  input  track_info_t                info,
  input  logic [WEIGHTS-1:0][11:0]   weights,
  output logic                       track_valid,
  output track_t                     track
);

  // CROSSBAR AND WEIGHT REGISTER
  logic                     clk_operands;
  measurement_t [3:0]       measurement6;
  logic [WEIGHTS-1:0][11:0] weights6;
  track_info_t              info6;
  logic                     valid6;

  clock_gate u_gate_operands (
    .clk       (clk),
    .enable    (match_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_operands)
  );

  always_ff @(posedge clk_operands) begin
    measurement6 <= measurement;
    weights6 <= weights;
    info6 <= info;
  end

  always_ff @(posedge clk) begin
    valid6 <= reset_n & match_valid & linked;
  end

  // HALF PRODUCTS
  // Each weight is split into its low six bits (unsigned) and its high six bits (signed).
  logic                     clk_half;
  logic signed [18:0]       position_low7 [4];
  logic signed [18:0]       position_high7 [4];
  logic signed [15:0]       bend_low7 [4];
  logic signed [15:0]       bend_high7 [4];
  logic [13:0]              time_low7 [4];
  logic signed [13:0]       time_high7 [4];
  track_info_t              info7;
  logic                     valid7;

  clock_gate u_gate_half (
    .clk       (clk),
    .enable    (valid6),
    .scan_en   (scan_en),
    .gated_clk (clk_half)
  );

  always_ff @(posedge clk_half) begin
    for (int station = 0; station < 4; station++) begin
      logic [11:0] position_weight;
      logic [11:0] bend_weight;
      logic [11:0] time_weight;
      position_weight = weights6[3 * station];
      bend_weight = weights6[3 * station + 1];
      time_weight = weights6[3 * station + 2];
      position_low7[station] <= 19'(measurement6[station].position * $signed({1'b0, position_weight[5:0]}));
      position_high7[station] <= 19'(measurement6[station].position * $signed(position_weight[11:6]));
      bend_low7[station] <= 16'(measurement6[station].bend * $signed({1'b0, bend_weight[5:0]}));
      bend_high7[station] <= 16'(measurement6[station].bend * $signed(bend_weight[11:6]));
      time_low7[station] <= 14'(measurement6[station].hit_time * time_weight[5:0]);
      time_high7[station] <= 14'($signed({1'b0, measurement6[station].hit_time}) * $signed(time_weight[11:6]));
    end
    info7 <= info6;
  end

  always_ff @(posedge clk) begin
    valid7 <= reset_n & valid6;
  end

  // PRODUCTS
  logic                     clk_product;
  logic signed [24:0]       position_product8 [4];
  logic signed [21:0]       bend_product8 [4];
  logic signed [20:0]       time_product8 [4];
  track_info_t              info8;
  logic                     valid8;

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (valid7),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product) begin
    for (int station = 0; station < 4; station++) begin
      position_product8[station] <= 25'(position_low7[station]) + 25'(position_high7[station] * 64);
      bend_product8[station] <= 22'(bend_low7[station]) + 22'(bend_high7[station] * 64);
      time_product8[station] <= 21'({1'b0, time_low7[station]}) + 21'(time_high7[station] * 64);
    end
    info8 <= info7;
  end

  always_ff @(posedge clk) begin
    valid8 <= reset_n & valid7;
  end

  // PARTIAL SUMS
  // Stations 1 and 2 are summed apart from stations 3 and 4.
  logic                     clk_partial;
  logic signed [26:0]       curvature_inner9;
  logic signed [26:0]       curvature_outer9;
  logic signed [22:0]       velocity_inner9;
  logic signed [22:0]       velocity_outer9;
  track_info_t              info9;
  logic                     valid9;

  clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (valid8),
    .scan_en   (scan_en),
    .gated_clk (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    curvature_inner9 <= 27'(position_product8[0]) + 27'(bend_product8[0]) + 27'(position_product8[1]) + 27'(bend_product8[1]);
    curvature_outer9 <= 27'(position_product8[2]) + 27'(bend_product8[2]) + 27'(position_product8[3]) + 27'(bend_product8[3]);
    velocity_inner9 <= 23'(time_product8[0]) + 23'(time_product8[1]);
    velocity_outer9 <= 23'(time_product8[2]) + 23'(time_product8[3]);
    info9 <= info8;
  end

  always_ff @(posedge clk) begin
    valid9 <= reset_n & valid8;
  end

  // SUMS AND CODES
  // Only the curvature bits from 10 up and the velocity bits from 8 up leave the fit.
  logic               clk_result;
  logic signed [17:0] curvature;
  logic [9:0]         velocity_code;

  assign curvature = 18'((28'(curvature_inner9) + 28'(curvature_outer9)) >>> 10);
  assign velocity_code = 10'((24'(velocity_inner9) + 24'(velocity_outer9)) >>> 8);

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (valid9),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result) begin
    track.curvature_code <= curvature[9:0];
    track.curvature_sign <= curvature[17];
    track.out_of_range <= (curvature[17:10] != {8{curvature[9]}});
    track.velocity_code <= velocity_code;
    track.info <= info9;
  end

  always_ff @(posedge clk) begin
    track_valid <= reset_n & valid9;
  end

endmodule
