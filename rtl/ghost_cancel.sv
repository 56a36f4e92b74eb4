// Ghost cancellation over the four candidates of a crossing.
module ghost_cancel
  import dambulla_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  track_t [1:0] track,
  input  logic [1:0]   track_valid,
  input  logic         hold_load,      // the lanes hold the crossing's phase A results
  output winner_t      first,
  output logic         first_valid,
  output winner_t      second,
  output logic         second_valid
);

  // PHASE A HOLD
  track_t [1:0] early;
  logic [1:0]   early_valid;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      early <= track;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      early_valid <= '0;
    end else if (hold_load) begin
      early_valid <= track_valid;
    end
  end

  // CANDIDATES IN TIE ORDER
  // Station 1 phase A, station 1 phase B, station 2 phase A, station 2 phase B.
  track_t [3:0] candidate;
  logic [3:0]   candidate_valid;

  assign candidate[0] = early[0];
  assign candidate[1] = track[1];
  assign candidate[2] = early[1];
  assign candidate[3] = track[0];
  assign candidate_valid = {track_valid[0], early_valid[1], track_valid[1], early_valid[0]};

  function automatic logic [2:0] stations(input logic [3:0] pattern);
    return 3'(pattern[0]) + 3'(pattern[1]) + 3'(pattern[2]) + 3'(pattern[3]);
  endfunction

  // RANK AND SHARE TESTS
  // ahead[i][j] says candidate i ranks above candidate j, and kill[i][j] that i drops j if i survives.
  logic [3:0][3:0] ahead_next;
  logic [3:0][3:0] kill_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [7:0] key_i;
        logic [7:0] key_j;
        logic       shared;
        key_i = {stations(candidate[i].info.pattern), candidate[i].info.quality_sum};
        key_j = {stations(candidate[j].info.pattern), candidate[j].info.quality_sum};
        if (i < j) begin
          ahead_next[i][j] = key_i >= key_j;
        end else if (i > j) begin
          ahead_next[i][j] = key_i > key_j;
        end else begin
          ahead_next[i][j] = 1'b0;
        end
        shared = (candidate[i].info.pattern[1] & candidate[j].info.pattern[1] & (candidate[i].info.index2 == candidate[j].info.index2))
               | (candidate[i].info.pattern[2] & candidate[j].info.pattern[2] & (candidate[i].info.index3 == candidate[j].info.index3))
               | (candidate[i].info.pattern[3] & candidate[j].info.pattern[3] & (candidate[i].info.index4 == candidate[j].info.index4));
        kill_next[i][j] = candidate_valid[i] & ahead_next[i][j] & shared;
      end
    end
  end

  // COMPARE REGISTER
  // Loaded in every cycle, and used only after the load that takes a crossing's phase B
  // results. The phase A results stay in the hold register for one more cycle.
  candidate_t [1:0] late;
  logic [3:0]       valid;
  logic [3:0][3:0]  ahead;
  logic [3:0][3:0]  kill;

  always_ff @(posedge clk) begin
    late[0] <= candidate_of(track[0]);
    late[1] <= candidate_of(track[1]);
    ahead <= ahead_next;
    kill <= kill_next;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= candidate_valid;
    end
  end

  // SURVIVORS
  // Survival is settled in rank order, so three passes cover the longest chain of four.
  logic [3:0] survive;
  logic [3:0] first_pick;
  logic [3:0] second_pick;

  always_comb begin
    survive = valid;
    for (int pass = 0; pass < 3; pass++) begin
      logic [3:0] next;
      for (int i = 0; i < 4; i++) begin
        next[i] = valid[i];
        for (int j = 0; j < 4; j++) begin
          if (kill[j][i] & survive[j]) begin
            next[i] = 1'b0;
          end
        end
      end
      survive = next;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] above;
      for (int j = 0; j < 4; j++) begin
        above[j] = survive[j] & ahead[j][i];
      end
      first_pick[i] = survive[i] & (above == 4'd0);
      second_pick[i] = survive[i] & (stations(above) == 3'd1);
    end
  end

  // WINNERS
  candidate_t [3:0] payload;

  assign payload[0] = candidate_of(early[0]);
  assign payload[1] = late[1];
  assign payload[2] = candidate_of(early[1]);
  assign payload[3] = late[0];

  always_comb begin
    first.candidate = '0;
    second.candidate = '0;
    first.seed_station = first_pick[2] | first_pick[3];
    first.seed_cycle = first_pick[1] | first_pick[3];
    second.seed_station = second_pick[2] | second_pick[3];
    second.seed_cycle = second_pick[1] | second_pick[3];
    for (int i = 0; i < 4; i++) begin
      if (first_pick[i]) begin
        first.candidate = first.candidate | payload[i];
      end
      if (second_pick[i]) begin
        second.candidate = second.candidate | payload[i];
      end
    end
  end

  assign first_valid = |first_pick;
  assign second_valid = |second_pick;

endmodule
