// Seed lane: window read, segment tests, best match per station and the link crossbar.
module link_lane
  import dambulla_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      reset_n,
  input  logic                      input_b,
  input  segment_t [1:0]            seed,
  input  logic [1:0]                seed_present,
  input  logic [4:0][31:0]          window_data,     // T12, T13, T14, T23, T24
  input  segment_t [2:0][5:0]       compare_segments,
  input  logic [2:0][1:0]           compare_valid,
  input  segment_t [2:0][5:0]       crossbar_segments,
  output logic                      seed_valid,      // a seed entered the lane
  output logic                      match_valid,     // best-match stage holds a seed
  output logic                      linked,
  output logic [PATTERNS-1:0]       weight_select,
  output measurement_t [3:0]        measurement,     // stations 1 to 4, zero when not in the pattern
  output track_info_t               info
);

  // SEED INTAKE
  // Lane 0 takes station 1 in phase A and lane 1 takes it in phase B.
  logic     take_station1;
  segment_t seed1;
  logic     seed1_station2;
  logic     valid1;

  assign take_station1 = (input_b == LANE[0]);

  always_ff @(posedge clk) begin
    seed1 <= take_station1 ? seed[0] : seed[1];
    seed1_station2 <= !take_station1;
    valid1 <= reset_n & (take_station1 ? seed_present[0] : seed_present[1]);
  end

  assign seed_valid = valid1;

  // WINDOW DATA
  logic             clk_window;
  window_t [2:0]    window2;         // windows for stations 2, 3 and 4
  segment_t         seed2;
  logic             seed2_station2;
  logic             valid2;

  clock_gate u_gate_window (
    .clk       (clk),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (clk_window)
  );

  always_ff @(posedge clk_window) begin
    window2[0] <= window_data[0];
    window2[1] <= seed1_station2 ? window_data[3] : window_data[1];
    window2[2] <= seed1_station2 ? window_data[4] : window_data[2];
    seed2 <= seed1;
    seed2_station2 <= seed1_station2;
  end

  always_ff @(posedge clk) begin
    valid2 <= reset_n & valid1;
  end

  // WINDOW BOUNDS
  logic                     clk_bounds;
  logic signed [13:0]       centre3 [3];
  logic signed [14:0]       low3 [3];
  logic signed [14:0]       high3 [3];
  logic signed [8:0]        time_low3 [3];
  logic [8:0]               time_high3 [3];
  segment_t                 seed3;
  logic                     seed3_station2;
  logic                     valid3;

  clock_gate u_gate_bounds (
    .clk       (clk),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (clk_bounds)
  );

  always_ff @(posedge clk_bounds) begin
    for (int group = 0; group < 3; group++) begin
      centre3[group] <= 14'(seed2.position) + 14'(window2[group].centre);
      low3[group] <= 15'(seed2.position) + 15'(window2[group].centre) - 15'({1'b0, window2[group].half_width});
      high3[group] <= 15'(seed2.position) + 15'(window2[group].centre) + 15'({1'b0, window2[group].half_width});
      time_low3[group] <= 9'(seed2.hit_time) - 9'(window2[group].tolerance);
      time_high3[group] <= 9'(seed2.hit_time) + 9'(window2[group].tolerance);
    end
    seed3 <= seed2;
    seed3_station2 <= seed2_station2;
  end

  always_ff @(posedge clk) begin
    valid3 <= reset_n & valid2;
  end

  // SEGMENT TESTS
  // A segment matches when it lies in [low, high] and in the time window. Its closeness,
  // half-width minus distance, is the nearer margin to an edge, so the best match is the
  // largest closeness.
  logic                   clk_test;
  logic [2:0][5:0]        match4;
  logic [2:0][5:0][10:0]  closeness4;
  segment_t               seed4;
  logic                   seed4_station2;
  logic                   valid4;
  logic [2:0][5:0]        match_next;
  logic [2:0][5:0][10:0]  closeness_next;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      for (int index = 0; index < 6; index++) begin
        logic signed [12:0] position;
        logic [7:0]         hit_time;
        logic               present;
        logic signed [15:0] above;
        logic signed [15:0] below;
        logic               early;
        logic               late;
        logic               group_on;
        position = compare_segments[group][index].position;
        hit_time = compare_segments[group][index].hit_time;
        present = compare_valid[group][index / 3] & (compare_segments[group][index].quality != 3'd0);
        above = 16'(position) - 16'(low3[group]);
        below = 16'(high3[group]) - 16'(position);
        early = $signed({1'b0, hit_time}) < time_low3[group];
        late = {1'b0, hit_time} > time_high3[group];
        group_on = (group != 0) | !seed3_station2;
        match_next[group][index] = group_on & present & (above >= 0) & (below >= 0) & !early & !late;
        if (14'(position) <= centre3[group]) begin
          closeness_next[group][index] = above[10:0];
        end else begin
          closeness_next[group][index] = below[10:0];
        end
      end
    end
  end

  clock_gate u_gate_test (
    .clk       (clk),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (clk_test)
  );

  always_ff @(posedge clk_test) begin
    match4 <= match_next;
    closeness4 <= closeness_next;
    seed4 <= seed3;
    seed4_station2 <= seed3_station2;
  end

  always_ff @(posedge clk) begin
    valid4 <= reset_n & valid3;
  end

  // BEST MATCH
  // All pairs are compared at once. On equal closeness the lower index wins.
  logic            clk_best;
  logic [2:0]      found5;
  logic [2:0][2:0] index5;
  segment_t        seed5;
  logic            seed5_station2;
  logic            valid5;
  logic [2:0]      found_next;
  logic [2:0][2:0] index_next;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      logic [5:0] best;
      for (int index = 0; index < 6; index++) begin
        best[index] = match4[group][index];
        for (int other = 0; other < 6; other++) begin
          if (other < index) begin
            if (match4[group][other] & (closeness4[group][other] >= closeness4[group][index])) begin
              best[index] = 1'b0;
            end
          end else if (other > index) begin
            if (match4[group][other] & (closeness4[group][other] > closeness4[group][index])) begin
              best[index] = 1'b0;
            end
          end
        end
      end
      found_next[group] = |match4[group];
      index_next[group] = 3'd0;
      for (int index = 1; index < 6; index++) begin
        if (best[index]) begin
          index_next[group] = 3'(index);
        end
      end
    end
  end

  clock_gate u_gate_best (
    .clk       (clk),
    .enable    (valid4),
    .scan_en   (scan_en),
    .gated_clk (clk_best)
  );

  always_ff @(posedge clk_best) begin
    found5 <= found_next;
    index5 <= index_next;
    seed5 <= seed4;
    seed5_station2 <= seed4_station2;
  end

  always_ff @(posedge clk) begin
    valid5 <= reset_n & valid4;
  end

  assign match_valid = valid5;

  // LINK CROSSBAR
  // A station 2 seed never matches on its station 2 group, so found5[0] is low for it.
  logic [2:0]  seed_index;
  segment_t [2:0] matched;
  logic [3:0]  pattern;

  assign seed_index = (seed5_station2 ^ LANE[0]) ? 3'd3 : 3'd0;
  assign pattern = {found5[2], found5[1], found5[0] | seed5_station2, !seed5_station2};
  assign linked = |found5;
  assign weight_select = pattern_select(pattern);

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      matched[group] = '0;
      for (int index = 0; index < 6; index++) begin
        if (index5[group] == 3'(index)) begin
          matched[group] = crossbar_segments[group][index];
        end
      end
      if (!found5[group]) begin
        matched[group] = '0;
      end
    end
  end

  always_comb begin
    measurement[0] = '0;
    measurement[1] = '0;
    if (seed5_station2) begin
      measurement[1] = {seed5.position, seed5.bend, seed5.hit_time};
    end else begin
      measurement[0] = {seed5.position, seed5.bend, seed5.hit_time};
      measurement[1] = {matched[0].position, matched[0].bend, matched[0].hit_time};
    end
    measurement[2] = {matched[1].position, matched[1].bend, matched[1].hit_time};
    measurement[3] = {matched[2].position, matched[2].bend, matched[2].hit_time};
  end

  assign info.pattern = pattern;
  assign info.quality_sum = 5'(seed5.quality) + 5'(matched[0].quality) + 5'(matched[1].quality) + 5'(matched[2].quality);
  assign info.index2 = seed5_station2 ? seed_index : index5[0];
  assign info.index3 = index5[1];
  assign info.index4 = index5[2];
  assign info.seed_position = seed5.position;
  assign info.seed_quality = seed5.quality;

endmodule
