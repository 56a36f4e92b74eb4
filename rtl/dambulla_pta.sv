// Segment linker and momentum and velocity fit of one barrel wheel-sector.
module dambulla_pta
  import dambulla_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [101:0] st1_seg,
  input  logic [101:0] st2_seg,
  input  logic [101:0] st3_seg,
  input  logic [101:0] st4_seg,
  input  logic         st1_valid,
  input  logic         st2_valid,
  input  logic         st3_valid,
  input  logic         st4_valid,
  input  logic         st_bx_first,
  output logic [39:0]  cand_word,
  output logic         cand_valid,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Seeds are shared by phase between exactly two lanes
  if (LANES != 2) begin : g_lanes_check
    $error("dambulla_pta: LANES must be 2, the seed selection for other lane counts is not built");
  end

  // Chains are stitched in layout
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .pin_reset_n (rst_core_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .pin_reset_n (rst_reg_n),
    .test_mode   (test_mode),
    .reset_n     (reg_reset_n)
  );

  // REGISTER PORT
  logic        core_request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        core_done;
  logic [31:0] core_read_data;
  logic        core_settled;

  config_port u_config_port (
    .clk_reg        (clk_reg),
    .reg_reset_n    (reg_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .core_request   (core_request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_data      (held_data),
    .core_done      (core_done),
    .core_read_data (core_read_data),
    .core_settled   (core_settled)
  );

  // CONTROL PAGE
  logic                       run;
  logic                       busy;
  logic                       input_a;
  logic                       input_b;
  logic [LANES-1:0]           seed_valid;
  logic [LANES-1:0]           track_valid;
  logic                       table_access;
  logic [6:0]                 table_select_n;
  logic                       table_write_n;
  logic [9:0]                 table_row;
  logic [31:0]                table_data;
  logic [4:0][31:0]           window_data;
  logic [7:0]                 momentum_data;
  logic [7:0]                 velocity_data;
  logic [PATTERNS-1:0]        weight_write;
  logic [3:0]                 weight_number;
  logic                       weight_read;
  logic [3:0]                 weight_pattern;
  logic [11:0]                weight_read_data;

  control_page #(
    .LANES (LANES)
  ) u_control_page (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .reset_n          (core_reset_n),
    .request          (core_request),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_data        (held_data),
    .done             (core_done),
    .read_data        (core_read_data),
    .run              (run),
    .settled          (core_settled),
    .busy             (busy),
    .crossing         (input_a),
    .seeds            (seed_valid),
    .tracks           (track_valid),
    .candidate_valid  (cand_valid),
    .candidate_flag   (cand_word[0]),
    .table_access     (table_access),
    .table_select_n   (table_select_n),
    .table_write_n    (table_write_n),
    .table_row        (table_row),
    .table_data       (table_data),
    .window_read      (window_data),
    .momentum_read    (momentum_data),
    .velocity_read    (velocity_data),
    .weight_write     (weight_write),
    .weight_number    (weight_number),
    .weight_read      (weight_read),
    .weight_pattern   (weight_pattern),
    .weight_read_data (weight_read_data)
  );

  // SEGMENT INPUT
  logic                 window_idle;
  logic                 compare_load;
  logic                 crossbar_load;
  logic                 hold_load;
  logic                 winner_load;
  logic                 winner_shift;
  segment_t [1:0]       seed;
  logic [1:0]           seed_present;
  segment_t [2:0][5:0]  compare_segments;
  logic [2:0][1:0]      compare_valid;
  segment_t [2:0][5:0]  crossbar_segments;

  segment_input u_segment_input (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .reset_n           (core_reset_n),
    .station_bus       ({st4_seg, st3_seg, st2_seg, st1_seg}),
    .station_valid     ({st4_valid, st3_valid, st2_valid, st1_valid}),
    .bx_first          (st_bx_first),
    .run               (run),
    .compare_load      (compare_load),
    .crossbar_load     (crossbar_load),
    .input_a           (input_a),
    .input_b           (input_b),
    .window_idle       (window_idle),
    .seed              (seed),
    .seed_present      (seed_present),
    .compare_segments  (compare_segments),
    .compare_valid     (compare_valid),
    .crossbar_segments (crossbar_segments)
  );

  crossing_track u_crossing_track (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .input_a       (input_a),
    .input_b       (input_b),
    .compare_load  (compare_load),
    .crossbar_load (crossbar_load),
    .hold_load     (hold_load),
    .winner_load   (winner_load),
    .winner_shift  (winner_shift),
    .busy          (busy)
  );

  // WINDOW TABLES
  // Stations 1 and 2 seed from slot 0, so T12, T13 and T14 are read at the station 1 seed's
  // bending angle and T23 and T24 at the station 2 seed's, in every accepted cycle.
  logic [4:0][8:0] window_address;
  logic [4:0]      window_select_n;

  always_comb begin
    for (int table_index = 0; table_index < 5; table_index++) begin
      if (table_access) begin
        window_address[table_index] = table_row[8:0];
        window_select_n[table_index] = table_select_n[table_index];
      end else begin
        window_address[table_index] = (table_index < 3) ? seed[0].bend[9:1] : seed[1].bend[9:1];
        window_select_n[table_index] = window_idle;
      end
    end
  end

  sram_512x32 u_table_t12 (
    .clk        (clk_core),
    .select_n   (window_select_n[0]),
    .write_n    (table_write_n),
    .address    (window_address[0]),
    .write_data (table_data),
    .read_data  (window_data[0])
  );

  sram_512x32 u_table_t13 (
    .clk        (clk_core),
    .select_n   (window_select_n[1]),
    .write_n    (table_write_n),
    .address    (window_address[1]),
    .write_data (table_data),
    .read_data  (window_data[1])
  );

  sram_512x32 u_table_t14 (
    .clk        (clk_core),
    .select_n   (window_select_n[2]),
    .write_n    (table_write_n),
    .address    (window_address[2]),
    .write_data (table_data),
    .read_data  (window_data[2])
  );

  sram_512x32 u_table_t23 (
    .clk        (clk_core),
    .select_n   (window_select_n[3]),
    .write_n    (table_write_n),
    .address    (window_address[3]),
    .write_data (table_data),
    .read_data  (window_data[3])
  );

  sram_512x32 u_table_t24 (
    .clk        (clk_core),
    .select_n   (window_select_n[4]),
    .write_n    (table_write_n),
    .address    (window_address[4]),
    .write_data (table_data),
    .read_data  (window_data[4])
  );

  // SEED LANES AND FITS
  logic [LANES-1:0]                    match_valid;
  logic [LANES-1:0]                    linked;
  logic [LANES-1:0][PATTERNS-1:0]      weight_select;
  logic [LANES-1:0][WEIGHTS-1:0][11:0] lane_weights;
  measurement_t [LANES-1:0][3:0]       measurement;
  track_info_t [LANES-1:0]             info;
  track_t [LANES-1:0]                  track;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    link_lane #(
      .LANE (lane)
    ) u_link_lane (
      .clk               (clk_core),
      .scan_en           (scan_en),
      .reset_n           (core_reset_n),
      .input_b           (input_b),
      .seed              (seed),
      .seed_present      (seed_present),
      .window_data       (window_data),
      .compare_segments  (compare_segments),
      .compare_valid     (compare_valid),
      .crossbar_segments (crossbar_segments),
      .seed_valid        (seed_valid[lane]),
      .match_valid       (match_valid[lane]),
      .linked            (linked[lane]),
      .weight_select     (weight_select[lane]),
      .measurement       (measurement[lane]),
      .info              (info[lane])
    );

    track_fit u_track_fit (
      .clk         (clk_core),
      .scan_en     (scan_en),
      .reset_n     (core_reset_n),
      .match_valid (match_valid[lane]),
      .linked      (linked[lane]),
      .measurement (measurement[lane]),
      .info        (info[lane]),
      .weights     (lane_weights[lane]),
      .track_valid (track_valid[lane]),
      .track       (track[lane])
    );
  end

  weight_file #(
    .LANES (LANES)
  ) u_weight_file (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (weight_write),
    .number       (weight_number),
    .write_data   (table_data[11:0]),
    .read_enable  (weight_read),
    .read_pattern (weight_pattern),
    .lane_select  (weight_select),
    .lane_weights (lane_weights),
    .read_data    (weight_read_data)
  );

  // GHOST CANCELLATION AND OUTPUT
  winner_t first;
  winner_t second;
  logic    first_valid;
  logic    second_valid;

  ghost_cancel u_ghost_cancel (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .track        (track),
    .track_valid  (track_valid),
    .hold_load    (hold_load),
    .first        (first),
    .first_valid  (first_valid),
    .second       (second),
    .second_valid (second_valid)
  );

  code_lookup u_code_lookup (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .first          (first),
    .first_valid    (first_valid),
    .second         (second),
    .second_valid   (second_valid),
    .winner_load    (winner_load),
    .winner_shift   (winner_shift),
    .table_access   (table_access),
    .table_select_n (table_select_n[6:5]),
    .table_write_n  (table_write_n),
    .table_row      (table_row),
    .table_data     (table_data[7:0]),
    .momentum_data  (momentum_data),
    .velocity_data  (velocity_data),
    .cand_word      (cand_word),
    .cand_valid     (cand_valid)
  );

endmodule
