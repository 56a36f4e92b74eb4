// Shared formats of the segment linker and fit.
package dambulla_pkg;

  // SEGMENT AND WINDOW FORMATS
  typedef struct packed {
    logic signed [12:0] position;
    logic signed [9:0]  bend;
    logic [2:0]         quality;
    logic [7:0]         hit_time;
  } segment_t;

  typedef struct packed {
    logic signed [12:0] centre;
    logic [10:0]        half_width;
    logic [7:0]         tolerance;
  } window_t;

  // FIT OPERANDS AND RESULTS
  typedef struct packed {
    logic signed [12:0] position;
    logic signed [9:0]  bend;
    logic [7:0]         hit_time;
  } measurement_t;

  // Identity of a track, carried from the crossbar to ghost cancellation
  typedef struct packed {
    logic [3:0]         pattern;
    logic [4:0]         quality_sum;
    logic [2:0]         index2;       // segment used on station 2
    logic [2:0]         index3;
    logic [2:0]         index4;
    logic signed [12:0] seed_position;
    logic [2:0]         seed_quality;
  } track_info_t;

  typedef struct packed {
    logic [9:0]  curvature_code;
    logic        curvature_sign;
    logic        out_of_range;
    logic [9:0]  velocity_code;
    track_info_t info;
  } track_t;

  // What a candidate word takes from its track
  typedef struct packed {
    logic [9:0]         curvature_code;
    logic [9:0]         velocity_code;
    logic signed [12:0] seed_position;
    logic [3:0]         pattern;
    logic [2:0]         seed_quality;
    logic               curvature_sign;
    logic               out_of_range;
  } candidate_t;

  typedef struct packed {
    candidate_t candidate;
    logic       seed_station;
    logic       seed_cycle;
  } winner_t;

  function automatic candidate_t candidate_of(input track_t track);
    candidate_t candidate;
    candidate.curvature_code = track.curvature_code;
    candidate.velocity_code = track.velocity_code;
    candidate.seed_position = track.info.seed_position;
    candidate.pattern = track.info.pattern;
    candidate.seed_quality = track.info.seed_quality;
    candidate.curvature_sign = track.curvature_sign;
    candidate.out_of_range = track.out_of_range;
    return candidate;
  endfunction

  // WEIGHT SELECTION
  localparam int PATTERNS = 10;
  localparam int WEIGHTS = 12;

  function automatic logic [PATTERNS-1:0] pattern_select(input logic [3:0] pattern);
    logic [PATTERNS-1:0] select;
    select = '0;
    case (pattern)
      4'b0011: select[0] = 1'b1;
      4'b0101: select[1] = 1'b1;
      4'b0110: select[2] = 1'b1;
      4'b0111: select[3] = 1'b1;
      4'b1001: select[4] = 1'b1;
      4'b1010: select[5] = 1'b1;
      4'b1011: select[6] = 1'b1;
      4'b1101: select[7] = 1'b1;
      4'b1110: select[8] = 1'b1;
      4'b1111: select[9] = 1'b1;
      default: select = '0;
    endcase
    return select;
  endfunction

endpackage
