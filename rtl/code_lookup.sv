// Winner register, momentum and velocity tables and the candidate output register.
module code_lookup
  import dambulla_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  winner_t     first,
  input  logic        first_valid,
  input  winner_t     second,
  input  logic        second_valid,
  input  logic        winner_load,     // ghost cancellation holds a crossing's winners
  input  logic        winner_shift,    // word 2 moves up for its lookup
  input  logic        table_access,
  input  logic [1:0]  table_select_n,  // momentum, velocity
  input  logic        table_write_n,
  input  logic [9:0]  table_row,
  input  logic [7:0]  table_data,
  output logic [7:0]  momentum_data,
  output logic [7:0]  velocity_data,
  output logic [39:0] cand_word,
  output logic        cand_valid
);

  // WINNER REGISTER
  winner_t winner;
  winner_t waiting;
  logic    waiting_valid;
  logic    lookup_idle;

  always_ff @(posedge clk) begin
    if (winner_load) begin
      winner <= first;
      waiting <= second;
    end else if (winner_shift) begin
      winner <= waiting;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting_valid <= 1'b0;
    end else if (winner_load) begin
      waiting_valid <= second_valid;
    end
  end

  // Chip select of both tables, so it idles at the first edge of a reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_idle <= 1'b1;
    end else if (winner_load) begin
      lookup_idle <= !first_valid;
    end else if (winner_shift) begin
      lookup_idle <= !waiting_valid;
    end else begin
      lookup_idle <= 1'b1;
    end
  end

  // TABLE PORTS
  // The winner register feeds the address mux directly. Its lookup side is where the
  // curvature code can later be saturated.
  logic [9:0] momentum_row;
  logic [9:0] velocity_row;
  logic [9:0] momentum_address;
  logic [9:0] velocity_address;
  logic       momentum_select_n;
  logic       velocity_select_n;

  assign momentum_row = winner.candidate.curvature_code;
  assign velocity_row = winner.candidate.velocity_code;
  assign momentum_address = table_access ? table_row : momentum_row;
  assign velocity_address = table_access ? table_row : velocity_row;
  assign momentum_select_n = table_access ? table_select_n[0] : lookup_idle;
  assign velocity_select_n = table_access ? table_select_n[1] : lookup_idle;

  sram_1024x8 u_momentum_table (
    .clk        (clk),
    .select_n   (momentum_select_n),
    .write_n    (table_write_n),
    .address    (momentum_address),
    .write_data (table_data),
    .read_data  (momentum_data)
  );

  sram_1024x8 u_velocity_table (
    .clk        (clk),
    .select_n   (velocity_select_n),
    .write_n    (table_write_n),
    .address    (velocity_address),
    .write_data (table_data),
    .read_data  (velocity_data)
  );

  // LOOKUP REGISTER
  logic signed [12:0] seed_position;
  logic [3:0]         pattern;
  logic [2:0]         seed_quality;
  logic               seed_station;
  logic               seed_cycle;
  logic               curvature_sign;
  logic               out_of_range;
  logic               lookup_valid;

  always_ff @(posedge clk) begin
    seed_position <= winner.candidate.seed_position;
    pattern <= winner.candidate.pattern;
    seed_quality <= winner.candidate.seed_quality;
    seed_station <= winner.seed_station;
    seed_cycle <= winner.seed_cycle;
    curvature_sign <= winner.candidate.curvature_sign;
    out_of_range <= winner.candidate.out_of_range;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= !lookup_idle;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_word <= '0;
    end else begin
      cand_valid <= lookup_valid;
      if (lookup_valid) begin
        cand_word <= {momentum_data, velocity_data, seed_position, pattern, seed_quality, seed_station, seed_cycle, curvature_sign, out_of_range};
      end else begin
        cand_word <= '0;
      end
    end
  end

endmodule
