// Run register, register decode, access sequencing and event counters in the core domain.
module control_page
  import dambulla_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset_n,
  input  logic                 request,           // synchronized
  input  logic                 held_write,
  input  logic [15:0]          held_address,
  input  logic [31:0]          held_data,
  output logic                 done,
  output logic [31:0]          read_data,
  output logic                 run,
  output logic                 settled,           // idle since the release, see the access sequence
  input  logic                 busy,
  input  logic                 crossing,
  input  logic [LANES-1:0]     seeds,
  input  logic [LANES-1:0]     tracks,
  input  logic                 candidate_valid,
  input  logic                 candidate_flag,
  output logic                 table_access,
  output logic [6:0]           table_select_n,    // T12, T13, T14, T23, T24, momentum, velocity
  output logic                 table_write_n,
  output logic [9:0]           table_row,
  output logic [31:0]          table_data,
  input  logic [4:0][31:0]     window_read,
  input  logic [7:0]           momentum_read,
  input  logic [7:0]           velocity_read,
  output logic [PATTERNS-1:0]  weight_write,
  output logic [3:0]           weight_number,
  output logic                 weight_read,
  output logic [3:0]           weight_pattern,
  input  logic [11:0]          weight_read_data
);

  // ADDRESS DECODE
  logic       register_space;
  logic       weight_space;
  logic       window_space;
  logic       code_space;
  logic       table_space;
  logic       memory_space;
  logic [6:0] table_target;

  assign register_space = (held_address[15:5] == 11'd0);
  assign weight_space = (held_address[15:8] == 8'h01) & (held_address[7:4] < 4'd10) & (held_address[3:0] < 4'd12);
  assign window_space = (held_address[15:12] == 4'h1) & (held_address[11:9] < 3'd5);
  assign code_space = (held_address[15:11] == 5'b00100);
  assign table_space = window_space | code_space;
  assign memory_space = weight_space | table_space;

  always_comb begin
    table_target = '0;
    if (window_space) begin
      table_target[held_address[11:9]] = 1'b1;
    end
    if (code_space) begin
      table_target[5 + 32'(held_address[10])] = 1'b1;
    end
  end

  // EVENT COUNTERS
  logic [31:0] crossings_total;
  logic [31:0] seeds_total;
  logic [31:0] tracks_total;
  logic [31:0] candidates_total;
  logic [31:0] out_of_range_total;
  logic        seed_count;
  logic        seed_double;
  logic        track_count;
  logic        track_double;
  logic        candidate_count;
  logic        flag_count;

  // Counter gate enables, registered without an asynchronous reset
  always_ff @(posedge clk) begin
    seed_count <= reset_n & (|seeds);
    seed_double <= &seeds;
    track_count <= reset_n & (|tracks);
    track_double <= &tracks;
    candidate_count <= reset_n & candidate_valid;
    flag_count <= reset_n & candidate_valid & candidate_flag;
  end

  event_counter u_crossings (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .count   (crossing),
    .double  (1'b0),
    .total   (crossings_total)
  );

  event_counter u_seeds (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .count   (seed_count),
    .double  (seed_double),
    .total   (seeds_total)
  );

  event_counter u_tracks (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .count   (track_count),
    .double  (track_double),
    .total   (tracks_total)
  );

  event_counter u_candidates (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .count   (candidate_count),
    .double  (1'b0),
    .total   (candidates_total)
  );

  event_counter u_out_of_range (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_n),
    .count   (flag_count),
    .double  (1'b0),
    .total   (out_of_range_total)
  );

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    case (held_address)
      16'h0000: register_value = 32'h5054_0100 | 32'(LANES);
      16'h0001: register_value = {31'd0, run};
      16'h0002: register_value = {30'd0, busy, run};
      16'h0010: register_value = crossings_total;
      16'h0011: register_value = seeds_total;
      16'h0012: register_value = tracks_total;
      16'h0013: register_value = candidates_total;
      16'h0014: register_value = out_of_range_total;
      default:  register_value = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  // Register accesses finish at once. Weight and table accesses wait for a drained pipeline,
  // take the port for one cycle and, for a table read, capture the data one cycle later.
  // The access state returns to idle whenever the synchronized request is low, so an access that a register
  // reset abandons in HOLD, ACCESS or READ never reaches DONE, and no completion is left to finish the port's
  // next request.
  typedef enum logic [2:0] {
    IDLE   = 3'b000,
    HOLD   = 3'b001,
    ACCESS = 3'b010,
    READ   = 3'b011,
    DONE   = 3'b100
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          issue;

  // No access starts while the core is in reset, so the read data register keeps the value of the last
  // access, which the port may still capture at the edge where the reset meets it.
  assign start = (state == IDLE) & request & reset_n;
  assign issue = (state == HOLD) & !busy;
  assign done = state[2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else if (!request) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (memory_space & !run) begin
              state <= HOLD;
            end else begin
              state <= DONE;
            end
          end
        end
        HOLD: begin
          if (!busy) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (table_space & !held_write) begin
            state <= READ;
          end else begin
            state <= DONE;
          end
        end
        READ: begin
          state <= DONE;
        end
        default: begin
          // DONE holds until the request falls.
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else if (start & held_write & (held_address == 16'h0001)) begin
      run <= held_data[0];
    end
  end

  // SETTLING AFTER A CORE RESET
  // The port takes no request and raises no acknowledge until the core has been out of reset for seven
  // cycles in a row with no completion raised and no access started, longer than a clk_reg period, so that
  // no completion from before the reset or from an access performed again after it can finish a request.
  // An access in progress counts too, which is safe because the pipeline is empty until RUN is set again
  // and a memory access then waits one cycle for it. Once settled the count stops until the next core
  // reset.
  logic [2:0] settle_count;

  assign settled = &settle_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= (!done & !start) ? settle_count + 3'd1 : 3'd0;
    end
  end

  logic [31:0] table_value;

  always_comb begin
    table_value = '0;
    for (int table_index = 0; table_index < 5; table_index++) begin
      if (table_target[table_index]) begin
        table_value = window_read[table_index];
      end
    end
    if (table_target[5]) begin
      table_value = {24'd0, momentum_read};
    end
    if (table_target[6]) begin
      table_value = {24'd0, velocity_read};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_data <= register_space ? register_value : 32'd0;
    end else if ((state == ACCESS) & weight_space & !held_write) begin
      read_data <= {{20{weight_read_data[11]}}, weight_read_data};
    end else if (state == READ) begin
      read_data <= table_value;
    end
  end

  // PORT CONTROLS
  // The controls are registers without asynchronous reset, active only in the ACCESS state. A core reset can
  // meet the issue at an edge, where each control may load on its own, so the row, data, number and pattern
  // load at the access start and stay unchanged at the issue. Any split of the controls then performs the
  // addressed access or none.
  always_ff @(posedge clk) begin
    table_access <= issue & table_space;
    table_select_n <= ~({7{issue & table_space}} & table_target);
    table_write_n <= !(issue & table_space & held_write);
    weight_read <= issue & weight_space & !held_write;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      weight_write[pattern] <= issue & weight_space & held_write & (held_address[7:4] == 4'(pattern));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_row <= held_address[9:0];
      table_data <= held_data;
      weight_number <= held_address[3:0];
      weight_pattern <= held_address[7:4];
    end
  end

endmodule
