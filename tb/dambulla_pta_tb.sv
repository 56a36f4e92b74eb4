`timescale 1ns/1ps

module dambulla_pta_tb;
  import pta_model_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS         = 16'h0002;
  localparam logic [15:0] ADDR_STATION_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_COUNTERS       = 16'h0010;
  localparam logic [15:0] ADDR_WEIGHT         = 16'h0100;
  localparam logic [15:0] ADDR_WINDOW         = 16'h1000;
  localparam logic [15:0] ADDR_MOMENTUM       = 16'h2000;
  localparam logic [15:0] ADDR_VELOCITY       = 16'h2400;
  localparam logic [31:0] ID_VALUE            = 32'h5054_0102;

  localparam int WORD1_LATENCY = 15;       // output register loads word 1 at E15
  localparam int MAX_ACCESS_CYCLES = 200;  // clk_reg cycles before the port counts as hung

  // PORTS
  logic         clk_core = 0;
  logic         rst_core_n = 0;
  logic         clk_reg = 0;
  logic         rst_reg_n = 0;
  logic [101:0] st1_seg = '0;
  logic [101:0] st2_seg = '0;
  logic [101:0] st3_seg = '0;
  logic [101:0] st4_seg = '0;
  logic         st1_valid = 0;
  logic         st2_valid = 0;
  logic         st3_valid = 0;
  logic         st4_valid = 0;
  logic         st_bx_first = 0;
  logic [39:0]  cand_word;
  logic         cand_valid;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  dambulla_pta dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .st1_seg     (st1_seg),
    .st2_seg     (st2_seg),
    .st3_seg     (st3_seg),
    .st4_seg     (st4_seg),
    .st1_valid   (st1_valid),
    .st2_valid   (st2_valid),
    .st3_valid   (st3_valid),
    .st4_valid   (st4_valid),
    .st_bx_first (st_bx_first),
    .cand_word   (cand_word),
    .cand_valid  (cand_valid),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SELECTION
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 12.475;

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial forever #25.0 clk_reg = ~clk_reg;

  int unsigned edge_count = 0;
  always @(posedge clk_core) edge_count++;

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH at %0.3f ns, edge %0d: %s", $realtime, edge_count, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #3ms;
    fail("watchdog expired");
    finish_run();
  end

  // RANDOM NUMBERS
  // A private xorshift keeps the traffic identical in every simulator.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // MODEL AND LOADED ROWS
  pta_model model = new();
  bit loaded_window [5][512];
  bit loaded_pattern [10];
  bit loaded_momentum [1024];
  bit loaded_velocity [1024];

  function automatic bit [31:0] window_entry(int centre, int half_width, int tolerance);
    bit [31:0] entry;
    entry[31:19] = centre[12:0];
    entry[18:8] = half_width[10:0];
    entry[7:0] = tolerance[7:0];
    return entry;
  endfunction

  function automatic logic [3:0] pattern_of(int index);
    logic [3:0] patterns [10] = '{4'b0011, 4'b0101, 4'b0110, 4'b0111, 4'b1001,
                                  4'b1010, 4'b1011, 4'b1101, 4'b1110, 4'b1111};
    return patterns[index];
  endfunction

  function automatic int signed_row(int row);
    return (row >= 256) ? row - 512 : row;
  endfunction

  // Offsets grow with the station and the bending row, as for a muon bending in the yoke.
  int slope [5] = '{1, 3, 5, 2, 4};
  int weight_position = 12;
  int weight_bending = 6;
  int weight_time = 8;

  function automatic void generate_tables();
    foreach (loaded_window[t, row]) loaded_window[t][row] = 0;
    foreach (loaded_pattern[p]) loaded_pattern[p] = 0;
    foreach (loaded_momentum[row]) loaded_momentum[row] = 0;
    foreach (loaded_velocity[row]) loaded_velocity[row] = 0;
    for (int t = 0; t < 5; t++)
      for (int row = 0; row < 512; row++) begin
        int centre;
        int half_width;
        centre = slope[t] * signed_row(row) + rand_range(-3, 3);
        half_width = rand_range(12, 80);
        model.window[t][row] = window_entry(centre, half_width, rand_range(4, 24));
      end

    for (int p = 0; p < 10; p++) begin
      logic [3:0] pattern;
      int         seed_station;
      int         sum_position;
      int         sum_time;
      pattern = pattern_of(p);
      seed_station = pattern[0] ? 1 : 2;
      sum_position = 0;
      sum_time = 0;
      for (int k = 1; k <= 4; k++) begin
        int wx;
        int wb;
        int wt;
        wx = rand_range(-weight_position, weight_position);
        wb = rand_range(-weight_bending, weight_bending);
        wt = rand_range(-weight_time, weight_time);
        if (pattern[k - 1] && k != seed_station) begin
          sum_position += wx;
          sum_time += wt;
        end
        model.weight[p][3 * (k - 1)] = 12'(wx);
        model.weight[p][3 * (k - 1) + 1] = 12'(wb);
        model.weight[p][3 * (k - 1) + 2] = 12'(wt);
      end
      // fit weights of the seed station balance the others, as a slope fit does
      model.weight[p][3 * (seed_station - 1)] = 12'(clamp(-sum_position + rand_range(-2, 2), -2048, 2047));
      model.weight[p][3 * (seed_station - 1) + 2] = 12'(clamp(-sum_time + rand_range(-1, 1), -2048, 2047));
    end

    for (int row = 0; row < 1024; row++) begin
      model.momentum[row] = rnd() & 8'hFF;
      model.velocity[row] = rnd() & 8'hFF;
    end
  endfunction

  function automatic bit usage_loaded();
    foreach (model.used_window[t, row])
      if (model.used_window[t][row] && !loaded_window[t][row])
        return 0;
    foreach (model.used_pattern[p])
      if (model.used_pattern[p] && !loaded_pattern[p])
        return 0;
    foreach (model.used_momentum[row])
      if (model.used_momentum[row] && !loaded_momentum[row])
        return 0;
    foreach (model.used_velocity[row])
      if (model.used_velocity[row] && !loaded_velocity[row])
        return 0;
    return 1;
  endfunction

  // RUN STATE AND CROSSING RECORDS
  localparam int REFUSED = 0;
  localparam int ACCEPTED = 1;
  localparam int EITHER = 2;

  typedef struct {
    int unsigned edge_a;
    int          accept;
    int          window;
    int          epoch;
    result_t     result;
    int          seen;         // -1 open, 0 refused, 1 accepted, 2 undecided
    bit          first_expected;
    bit          first_zero;
  } record_t;

  record_t     records [$];
  int          owner [int unsigned];       // edge -> 2 x record + word
  int          run_state = REFUSED;
  int          run_window = 0;
  int          epoch = 0;
  bit          checking = 0;
  real         core_reset_time = 0.0;
  int unsigned last_sampled_edge = 0;
  bit          observed_valid [int unsigned];
  logic [39:0] observed_word [int unsigned];

  function automatic void expect_crossing(int unsigned edge_a, crossing_t x);
    record_t rec;
    model.clear_usage();
    rec.result = model.predict(x);
    if (!usage_loaded())
      fail("testbench: a crossing indexes a row that was not loaded");
    rec.edge_a = edge_a;
    rec.accept = run_state;
    rec.window = run_window;
    rec.epoch = epoch;
    rec.seen = (run_state == EITHER) ? -1 : run_state;
    rec.first_expected = 0;
    rec.first_zero = 0;
    records.push_back(rec);
    if (run_state != REFUSED) begin
      owner[edge_a + WORD1_LATENCY] = 2 * (records.size() - 1);
      owner[edge_a + WORD1_LATENCY + 1] = 2 * (records.size() - 1) + 1;
    end
  endfunction

  // Crossings in flight are lost at a core reset, so their words are no longer expected.
  function automatic void core_reset_asserted();
    int unsigned edges [$];
    foreach (owner[e])
      if (e > last_sampled_edge)
        edges.push_back(e);
    foreach (edges[i])
      owner.delete(edges[i]);
    epoch++;
    run_state = REFUSED;
  endfunction

  // OUTPUT SCOREBOARD
  int          mon_index;
  int          mon_word;
  logic        mon_valid;
  logic [39:0] mon_expected;
  bit          mon_is_expected;
  bit          mon_is_zero;

  always @(negedge clk_core) begin
    last_sampled_edge = edge_count;
    observed_valid[edge_count] = cand_valid;
    observed_word[edge_count] = cand_word;
    // A core reset asserted in this very time step may not have reached the outputs yet.
    if (checking && rst_core_n === 1'b0 && test_mode === 1'b0) begin
      if ($realtime > core_reset_time + 1.0 && (cand_valid !== 1'b0 || cand_word !== 40'd0))
        fail($sformatf("candidate %b %h during a core reset", cand_valid, cand_word));
    end else if (checking) begin
      mon_valid = 0;
      mon_expected = '0;
      mon_index = -1;
      if (owner.exists(edge_count)) begin
        mon_index = owner[edge_count] / 2;
        mon_word = owner[edge_count] % 2;
        mon_valid = mon_word ? records[mon_index].result.valid2 : records[mon_index].result.valid1;
        mon_expected = mon_word ? records[mon_index].result.word2 : records[mon_index].result.word1;
      end
      if (mon_index < 0 || records[mon_index].accept == ACCEPTED) begin
        if (cand_valid !== mon_valid || cand_word !== mon_expected)
          fail($sformatf("candidate %0s: expected %b %h, seen %b %h", mon_index < 0 ? "idle" :
                         $sformatf("word %0d of crossing at edge %0d", mon_word + 1, records[mon_index].edge_a),
                         mon_valid, mon_expected, cand_valid, cand_word));
      end else begin
        mon_is_expected = (cand_valid === mon_valid && cand_word === mon_expected);
        mon_is_zero = (cand_valid === 1'b0 && cand_word === 40'd0);
        if (mon_word == 0) begin
          records[mon_index].first_expected = mon_is_expected;
          records[mon_index].first_zero = mon_is_zero;
        end else begin
          mon_is_expected = mon_is_expected && records[mon_index].first_expected;
          mon_is_zero = mon_is_zero && records[mon_index].first_zero;
          if (mon_is_expected && mon_is_zero)
            records[mon_index].seen = 2;
          else if (mon_is_expected)
            records[mon_index].seen = ACCEPTED;
          else if (mon_is_zero)
            records[mon_index].seen = REFUSED;
          else
            fail($sformatf("crossing at edge %0d across a run change neither sent whole nor dropped: expected %b %h %b %h",
                           records[mon_index].edge_a, records[mon_index].result.valid1, records[mon_index].result.word1,
                           records[mon_index].result.valid2, records[mon_index].result.word2));
        end
      end
    end
  end

  // Acceptance around one run change must switch once, in the direction written.
  function automatic void check_run_windows();
    int last_seen [int];
    foreach (records[i]) begin
      int w;
      if (records[i].accept != EITHER || records[i].seen < 0 || records[i].seen == 2)
        continue;
      w = records[i].window;
      if (last_seen.exists(w) && last_seen[w] != records[i].seen && (w % 2) != records[i].seen)
        fail($sformatf("run change %0d: crossing at edge %0d went back to the old run state", w, records[i].edge_a));
      last_seen[w] = records[i].seen;
    end
  endfunction

  // COUNTERS
  function automatic int increment(int counter, result_t r);
    case (counter)
      0: return 1;
      1: return int'(r.seeds);
      2: return int'(r.tracks);
      3: return int'(r.candidates);
      default: return int'(r.out_of_range);
    endcase
  endfunction

  // A count may include events from the request to the acknowledge of its read.
  function automatic void counter_bounds(int counter, int unsigned req_edge, int unsigned ack_edge,
                                         output longint low, output longint high);
    low = 0;
    high = 0;
    foreach (records[i]) begin
      bit certain;
      bit possible;
      int lag;
      if (records[i].epoch != epoch || records[i].accept == REFUSED)
        continue;
      certain = records[i].accept == ACCEPTED || records[i].seen == ACCEPTED;
      possible = certain || (records[i].seen != REFUSED);
      lag = (counter == 0) ? 2 : 20;
      if (certain && records[i].edge_a + lag < req_edge)
        low += increment(counter, records[i].result);
      if (possible && records[i].edge_a <= ack_edge)
        high += increment(counter, records[i].result);
    end
  endfunction

  // REGISTER PORT MASTER
  int unsigned acks_seen = 0;
  int unsigned accesses_done = 0;
  logic [31:0] held_rdata = '0;
  bit          reg_was_ack = 0;
  bit          core_pin_low_at_reg_edge = 0;
  int unsigned last_req_edge;
  int unsigned last_ack_edge;

  always @(posedge clk_reg)
    core_pin_low_at_reg_edge = !rst_core_n && !test_mode;

  always @(negedge clk_reg) begin
    if (checking) begin
      if (reg_ack === 1'b1 && !reg_was_ack) begin
        acks_seen++;
        if (core_pin_low_at_reg_edge)
          fail("reg_ack rose while the core was in reset");
      end
      if (rst_reg_n === 1'b0 && test_mode === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
        fail($sformatf("register reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      if ((rst_reg_n === 1'b1 || test_mode === 1'b1) && reg_ack === 1'b0 && reg_rdata !== held_rdata)
        fail($sformatf("reg_rdata moved between accesses: %h, held %h", reg_rdata, held_rdata));
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
    end
    reg_was_ack = (reg_ack === 1'b1);
  end

  task automatic raise_request(bit write, logic [15:0] addr, logic [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : rnd();
    reg_req = 1;
    last_req_edge = edge_count;
  endtask

  task automatic await_ack(output logic [31:0] rdata, output bit ok);
    int cycles;
    cycles = 0;
    ok = 1;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < MAX_ACCESS_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register port hangs on address %h", reg_addr));
      ok = 0;
    end
    last_ack_edge = edge_count;
    rdata = reg_rdata;
    held_rdata = reg_rdata;
  endtask

  task automatic release_request();
    reg_req = 0;
    @(negedge clk_reg);
    if (reg_ack !== 1'b0)
      fail("reg_ack still high one edge after reg_req fell");
    reg_addr = rnd();
    reg_wdata = rnd();
    reg_write = rnd() & 1;
  endtask

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    bit ok;
    raise_request(write, addr, data);
    await_ack(rdata, ok);
    if (ok) begin
      accesses_done++;
      if (write && rdata !== 32'd0)
        fail($sformatf("write to %h acknowledged with reg_rdata %h", addr, rdata));
    end
    release_request();
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("read %s at %h: expected %h, seen %h", what, addr, expected, data));
  endtask

  // TABLE LOADS
  function automatic logic [15:0] window_address(int t, int row);
    return ADDR_WINDOW + 16'(512 * t + row);
  endfunction

  function automatic logic [15:0] weight_address(int p, int w);
    return ADDR_WEIGHT + 16'(16 * p + w);
  endfunction

  // Unused bits of a load carry garbage to show that the block ignores them.
  task automatic load_window(int t, int row);
    write_reg(window_address(t, row), model.window[t][row]);
    loaded_window[t][row] = 1;
  endtask

  task automatic load_pattern(int p);
    for (int w = 0; w < 12; w++)
      write_reg(weight_address(p, w), {rnd() & 20'hFFFFF, model.weight[p][w]});
    loaded_pattern[p] = 1;
  endtask

  task automatic load_momentum(int row);
    write_reg(ADDR_MOMENTUM + 16'(row), {rnd() & 24'hFFFFFF, model.momentum[row]});
    loaded_momentum[row] = 1;
  endtask

  task automatic load_velocity(int row);
    write_reg(ADDR_VELOCITY + 16'(row), {rnd() & 24'hFFFFFF, model.velocity[row]});
    loaded_velocity[row] = 1;
  endtask

  int load_writes = 0;

  task automatic load_used();
    foreach (model.used_window[t, row])
      if (model.used_window[t][row] && !loaded_window[t][row]) begin
        load_window(t, row);
        load_writes++;
      end
    foreach (model.used_pattern[p])
      if (model.used_pattern[p] && !loaded_pattern[p]) begin
        load_pattern(p);
        load_writes += 12;
      end
    foreach (model.used_momentum[row])
      if (model.used_momentum[row] && !loaded_momentum[row]) begin
        load_momentum(row);
        load_writes++;
      end
    foreach (model.used_velocity[row])
      if (model.used_velocity[row] && !loaded_velocity[row]) begin
        load_velocity(row);
        load_writes++;
      end
  endtask

  function automatic logic [31:0] weight_readback(int p, int w);
    return {{20{model.weight[p][w][11]}}, model.weight[p][w]};
  endfunction

  // TRAFFIC
  typedef struct {
    crossing_t x;
    int        gap;
    bit        bx_in_b;
  } item_t;

  item_t plan [$];
  item_t traffic [$];
  bit    sending = 0;
  int    garbage_valid_percent = 50;

  // Random calls are made one per statement, so that every simulator draws them in the same order.
  function automatic logic [101:0] garbage_bus();
    logic [127:0] bits;
    for (int i = 0; i < 4; i++)
      bits[32 * i +: 32] = rnd();
    return bits[101:0];
  endfunction

  task automatic drive_cycle(logic [3:0][101:0] bus, logic [3:0] valid, logic bx);
    st1_seg = bus[0];
    st2_seg = bus[1];
    st3_seg = bus[2];
    st4_seg = bus[3];
    st1_valid = valid[0];
    st2_valid = valid[1];
    st3_valid = valid[2];
    st4_valid = valid[3];
    st_bx_first = bx;
  endtask

  task automatic drive_idle();
    logic [3:0][101:0] bus;
    logic [3:0]        valid;
    for (int k = 0; k < 4; k++) begin
      bus[k] = garbage_bus();
      valid[k] = chance(garbage_valid_percent);
    end
    drive_cycle(bus, valid, 0);
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      if (traffic.size() == 0) begin
        sending = 0;
        drive_idle();
      end else begin
        item_t it;
        logic [3:0][101:0] bus;
        logic [3:0]        valid;
        sending = 1;
        it = traffic.pop_front();
        for (int k = 0; k < 4; k++) begin
          bus[k] = it.x.seg[k][0];
          valid[k] = it.x.valid[k][0];
        end
        drive_cycle(bus, valid, 1);
        expect_crossing(edge_count + 1, it.x);
        @(negedge clk_core);
        for (int k = 0; k < 4; k++) begin
          bus[k] = it.x.seg[k][1];
          valid[k] = it.x.valid[k][1];
        end
        drive_cycle(bus, valid, it.bx_in_b);
        repeat (it.gap) begin
          @(negedge clk_core);
          drive_idle();
        end
      end
    end
  end

  task automatic wait_traffic();
    do @(negedge clk_core); while (traffic.size() != 0 || sending);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic send_plan();
    foreach (plan[i])
      traffic.push_back(plan[i]);
  endtask

  // CROSSING GENERATOR
  typedef struct {
    int seed_percent;
    int link_percent;
    int noise_percent;
    int near_percent;
    int valid_low_percent;
    int miss_percent;
  } knobs_t;

  int palette [$];

  function automatic void make_palette(int size);
    palette.delete();
    for (int i = 0; i < size; i++)
      palette.push_back(rand_range(-511, 511));
  endfunction

  function automatic void put(inout crossing_t x, input int station, input int index, input logic [33:0] s);
    x.seg[station - 1][index / 3][(index % 3) * 34 +: 34] = s;
  endfunction

  function automatic logic [33:0] empty_slot();
    logic [33:0] s;
    s[33:2] = rnd();
    s[1:0] = rnd() & 3;
    s[10:8] = 3'd0;
    return s;
  endfunction

  function automatic logic [33:0] muon_segment(int position, int bend, int t, int quality);
    return make_segment(clamp(position, -4096, 4095), bend, quality, clamp(t, 0, 255));
  endfunction

  // Offset within a window: mostly inside, sometimes just past the edge.
  function automatic int offset_in(int half_width, int miss_percent);
    int sign;
    if (chance(miss_percent)) begin
      sign = chance(50) ? 1 : -1;
      return sign * (half_width + rand_range(1, 30));
    end
    return rand_range(-(half_width * 3) / 4, (half_width * 3) / 4);
  endfunction

  function automatic logic [33:0] random_segment(int position, int position_spread, int bend, int bend_spread,
                                                 int t, int time_spread);
    int p;
    int b;
    int q;
    p = position + rand_range(-position_spread, position_spread);
    b = bend + rand_range(-bend_spread, bend_spread);
    t += rand_range(-time_spread, time_spread);
    q = rand_range(1, 7);
    return muon_segment(p, b, t, q);
  endfunction

  function automatic crossing_t gen_crossing(knobs_t k);
    crossing_t x;
    for (int st = 1; st <= 4; st++)
      for (int index = 0; index < 6; index++)
        put(x, st, index, empty_slot());
    x.valid = '1;

    for (int cycle = 0; cycle < 2; cycle++) begin
      bit has_seed1;
      bit has_seed2;
      has_seed1 = chance(k.seed_percent);
      has_seed2 = chance(k.seed_percent);
      if (has_seed1 || has_seed2) begin
        int bend;
        int row;
        int base;
        int t0;
        int pos [5];
        bend = palette[rand_range(0, palette.size() - 1)];
        row = (bend >> 1) & 511;
        base = rand_range(-2500, 2500);
        t0 = rand_range(20, 235);
        pos[1] = base;
        for (int st = 2; st <= 4; st++) begin
          bit [31:0] entry;
          entry = model.window[st - 2][row];
          pos[st] = base + int'($signed(entry[31:19])) + offset_in(int'(entry[18:8]), k.miss_percent);
        end
        if (has_seed1)
          put(x, 1, 3 * cycle, random_segment(pos[1], 0, bend, 0, t0, 0));
        if (has_seed2) begin
          put(x, 2, 3 * cycle, random_segment(pos[2], 0, bend, 1, t0, 3));
        end else if (chance(k.link_percent)) begin
          int slot;
          slot = rand_range(1, 2);
          put(x, 2, 3 * cycle + slot, random_segment(pos[2], 0, bend, 0, t0, 3));
        end
        for (int st = 3; st <= 4; st++)
          if (chance(k.link_percent))
            put(x, st, 3 * cycle, random_segment(pos[st], 0, bend, 2, t0, 4));
        for (int st = 2; st <= 4; st++)
          if (chance(k.near_percent)) begin
            int slot;
            slot = rand_range(1, 2);
            put(x, st, 3 * cycle + slot, random_segment(pos[st], 60, bend, 0, t0, 8));
          end
      end
      for (int st = 1; st <= 4; st++)
        for (int slot = 1; slot < 3; slot++)
          if (chance(k.noise_percent))
            put(x, st, 3 * cycle + slot, random_segment(0, 4095, 0, 511, 128, 127));
    end

    // A low valid bit leaves strong segments on the bus, which must be ignored.
    for (int st = 1; st <= 4; st++)
      for (int cycle = 0; cycle < 2; cycle++)
        if (chance(k.valid_low_percent)) begin
          logic [33:0] s;
          x.valid[st - 1][cycle] = 0;
          s = segment(x, st, 3 * cycle);
          s[10:8] = 3'd7;
          put(x, st, 3 * cycle, s);
        end
    return x;
  endfunction

  function automatic void plan_crossings(int count, knobs_t k, int gap_percent, int bx_b_percent);
    for (int i = 0; i < count; i++) begin
      item_t it;
      it.x = gen_crossing(k);
      it.gap = chance(gap_percent) ? rand_range(1, 3) : 0;
      it.bx_in_b = chance(bx_b_percent);
      plan.push_back(it);
    end
  endfunction

  task automatic load_plan();
    model.clear_usage();
    foreach (plan[i])
      void'(model.predict(plan[i].x));
    load_used();
  endtask

  // RUN CONTROL
  task automatic set_run(bit on);
    run_window = 2 * (run_window / 2 + 1) + on;
    run_state = EITHER;
    write_reg(ADDR_CONTROL, {rnd() & 31'h7FFF_FFFF, on});
    run_state = on ? ACCEPTED : REFUSED;
  endtask

  task automatic halt_and_drain();
    set_run(0);
    wait_core(WORD1_LATENCY + 6);
  endtask

  task automatic check_counters(string where);
    for (int c = 0; c < 5; c++) begin
      logic [31:0] value;
      longint      low;
      longint      high;
      read_reg(ADDR_COUNTERS + 16'(c), value);
      counter_bounds(c, last_req_edge, last_ack_edge, low, high);
      if (value < low || value > high)
        fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", where, ADDR_COUNTERS + 16'(c), value, low, high));
    end
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    for (int c = 0; c < 5; c++)
      read_reg(ADDR_COUNTERS + 16'(c), values[c]);
  endtask

  task automatic check_status(logic [31:0] expected, string where);
    check_reg(ADDR_STATUS, expected, {"STATUS ", where});
  endtask

  // RESETS
  // The pins are pulsed twice. From a random two-state start a synchronizer may already hold its
  // reset at time 0, and the registers with an asynchronous reset then see no edge until the second.
  task automatic reset_both();
    core_reset_asserted();
    repeat (2) begin
      rst_core_n = 0;
      rst_reg_n = 0;
      #200;
      @(negedge clk_reg);
      rst_core_n = 1;
      rst_reg_n = 1;
      repeat (4) @(negedge clk_reg);
    end
    held_rdata = '0;
    checking = 1;
  endtask

  task automatic core_reset_pulse(real width_ns);
    rst_core_n = 0;
    core_reset_time = $realtime;
    core_reset_asserted();
    #1;
    if (checking && (cand_valid !== 1'b0 || cand_word !== 40'd0))
      fail($sformatf("core reset: candidate outputs %b %h not low at once", cand_valid, cand_word));
    #(width_ns - 1.0);
    rst_core_n = 1;
  endtask

  task automatic reg_reset_begin();
    rst_reg_n = 0;
    #1;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("register reset: reg_ack %b reg_rdata %h not low at once", reg_ack, reg_rdata));
    held_rdata = '0;
  endtask

  // Test mode is left 2 ns after the pin rises. A synchronizer that the pin had cleared would still
  // hold its reset then, because it needs two edges to release.
  task automatic test_mode_release(ref logic pin);
    @(negedge clk_core);
    pin = 1;
    #2;
    test_mode = 0;
  endtask

  // Every acknowledge belongs to one access of the master.
  task automatic check_ack_count();
    if (acks_seen != accesses_done)
      fail($sformatf("%0d acknowledges seen for %0d accesses", acks_seen, accesses_done));
  endtask

  // SHARED SETUP
  knobs_t full_knobs = '{seed_percent: 100, link_percent: 95, noise_percent: 30, near_percent: 20,
                         valid_low_percent: 0, miss_percent: 5};
  knobs_t random_knobs = '{seed_percent: 70, link_percent: 70, noise_percent: 40, near_percent: 30,
                           valid_low_percent: 10, miss_percent: 15};

  task automatic prepare(int count, knobs_t k, int gap_percent, int bx_b_percent);
    generate_tables();
    make_palette(6);
    plan.delete();
    plan_crossings(count, k, gap_percent, bx_b_percent);
    load_plan();
  endtask

  // DIRECTED HELPERS
  function automatic void set_window(int t, int row, bit [31:0] value);
    model.window[t][row] = value;
    loaded_window[t][row] = 0;
  endfunction

  function automatic void set_weight(int p, int w, int value);
    model.weight[p][w] = 12'(value);
    loaded_pattern[p] = 0;
  endfunction

  function automatic void add(crossing_t x, int gap);
    item_t it;
    it.x = x;
    it.gap = gap;
    it.bx_in_b = 0;
    plan.push_back(it);
  endfunction

  function automatic crossing_t blank_crossing();
    crossing_t x;
    for (int st = 1; st <= 4; st++)
      for (int index = 0; index < 6; index++)
        put(x, st, index, empty_slot());
    x.valid = '1;
    return x;
  endfunction

  // The scenario itself is checked against the model so that a wrong setup cannot pass unnoticed.
  function automatic void expect_scenario(string name, crossing_t x, logic [3:0] pattern1, int position1,
                                          logic [3:0] pattern2, int position2);
    result_t r;
    model.clear_usage();
    r = model.predict(x);
    if (r.valid1 !== (pattern1 != 0) || (pattern1 != 0 && (r.word1[10:7] !== pattern1 || r.word1[23:11] !== 13'(position1))) ||
        r.valid2 !== (pattern2 != 0) || (pattern2 != 0 && (r.word2[10:7] !== pattern2 || r.word2[23:11] !== 13'(position2))))
      fail($sformatf("testbench scenario %s gives %b %h %b %h", name, r.valid1, r.word1, r.valid2, r.word2));
  endfunction

  task automatic run_directed(string name);
    load_plan();
    set_run(1);
    send_plan();
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters(name);
    halt_and_drain();
    plan.delete();
  endtask

  function automatic void open_windows(int row, int centre, int half_width, int tolerance);
    for (int t = 0; t < 5; t++)
      set_window(t, row, window_entry(centre, half_width, tolerance));
  endfunction

  // CHAIN OF FOUR
  // Candidates 0 to 3 are the seeds of station 1 in A and B and of station 2 in A and B. Ranked
  // as order gives, each shares one segment with the next, so only the first and third survive,
  // and that is settled only by the last of the three survivor passes.
  int chain_station [4] = '{1, 1, 2, 2};
  int chain_index [4] = '{0, 3, 0, 3};
  int chain_position [4] = '{-2000, -1000, 1000, 2000};

  function automatic void add_chain_of_four(int order [4]);
    crossing_t  x;
    int         station3 [4] = '{100, 100, 300, 300};
    int         station4 [4] = '{100, 300, 300, 500};
    logic [3:0] pattern [4];

    x = blank_crossing();
    put(x, 3, 1, make_segment(100, 0, 1, 100));
    put(x, 3, 4, make_segment(300, 0, 1, 100));
    put(x, 4, 0, make_segment(100, 0, 1, 100));
    put(x, 4, 2, make_segment(300, 0, 1, 100));
    put(x, 4, 5, make_segment(500, 0, 1, 100));

    // one window row per seed and order, narrow enough to take exactly its two segments
    for (int rank = 0; rank < 4; rank++) begin
      int candidate;
      int row;
      int table3;
      candidate = order[rank];
      row = 40 + 4 * order[0] + candidate;
      table3 = (chain_station[candidate] == 1) ? 1 : 3;
      put(x, chain_station[candidate], chain_index[candidate],
          make_segment(chain_position[candidate], 2 * row, 7 - rank, 100));
      set_window(table3, row, window_entry(station3[rank] - chain_position[candidate], 2, 10));
      set_window(table3 + 1, row, window_entry(station4[rank] - chain_position[candidate], 2, 10));
      if (chain_station[candidate] == 1)
        set_window(0, row, window_entry(-1500, 0, 10));
      pattern[rank] = (chain_station[candidate] == 1) ? 4'b1101 : 4'b1110;
    end
    expect_scenario("chain of four", x, pattern[0], chain_position[order[0]], pattern[2], chain_position[order[2]]);
    add(x, 0);
  endfunction

  // NEAREST OF TWO
  // A station 1 seed at position 0 with two matches on one station, at slots low and high. Its
  // window row opens that station alone, and the weights make the codes show the position and
  // time of the segment that was taken.
  function automatic void add_slot_pair(int cycle, int station, int low, int high, int low_distance,
                                        int high_distance);
    crossing_t  x;
    logic [3:0] pattern;

    x = blank_crossing();
    put(x, 1, 3 * cycle, make_segment(0, 2 * (60 + station), 2, 100));
    put(x, station, low, make_segment(-low_distance, 0, 3, 108));
    put(x, station, high, make_segment(high_distance, 0, 3, 104));
    pattern = 4'b0001 | (4'b0001 << (station - 1));
    expect_scenario("nearest of two", x, pattern, 0, 4'b0000, 0);
    add(x, 0);
  endfunction

  task automatic run_slot_pairs();
    for (int station = 2; station <= 4; station++) begin
      int p;
      for (int t = 0; t < 3; t++)
        set_window(t, 60 + station, window_entry(-3000, 0, 20));
      set_window(station - 2, 60 + station, window_entry(0, 20, 20));
      p = pattern_index(4'b0001 | (4'b0001 << (station - 1)));
      for (int w = 0; w < 12; w++)
        set_weight(p, w, 0);
      set_weight(p, 3 * (station - 1), 1024);
      set_weight(p, 3 * (station - 1) + 2, 256);
      for (int cycle = 0; cycle < 2; cycle++)
        for (int high = 1; high < 6; high++)
          for (int low = 0; low < high; low++) begin
            add_slot_pair(cycle, station, low, high, 6, 2);
            add_slot_pair(cycle, station, low, high, 2, 6);
            add_slot_pair(cycle, station, low, high, 4, 4);
          end
    end
    run_directed("nearest of every slot pair");
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] counts_before [5];
    logic [31:0] counts_after [5];
    int          worst;
    real         seeds_per_lane;

    prepare(200, full_knobs, 0, 0);
    set_run(1);
    read_counters(counts_before);
    send_plan();
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    read_counters(counts_after);
    check_counters("after the workload");

    if (counts_after[0] == counts_before[0]) begin
      fail("no crossing counted");
      seeds_per_lane = 0.0;
    end else begin
      seeds_per_lane = real'(counts_after[1] - counts_before[1]) / real'(counts_after[0] - counts_before[0]) / 2.0;
    end
    $display("FIGURE seeds_per_crossing_per_lane %0.3f", seeds_per_lane);

    // latency: first edge at which both words of a crossing have been loaded in turn
    worst = 0;
    foreach (records[i]) begin
      int found;
      if (records[i].accept != ACCEPTED || !records[i].result.valid1 || !records[i].result.valid2)
        continue;
      found = -1;
      for (int unsigned e = records[i].edge_a + 2; e < records[i].edge_a + 40 && found < 0; e++)
        if (observed_valid.exists(e) && observed_valid.exists(e - 1) &&
            observed_valid[e - 1] && observed_word[e - 1] === records[i].result.word1 &&
            observed_valid[e] && observed_word[e] === records[i].result.word2)
          found = int'(e - records[i].edge_a);
      if (found < 0) begin
        fail($sformatf("words of the crossing at edge %0d never seen", records[i].edge_a));
        worst = 999;
      end else if (found > worst) begin
        worst = found;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("workload: %0d crossings, %0d table writes", plan.size(), load_writes);
    halt_and_drain();
    check_status(32'd0, "after the workload");
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    if (seed % 2 == 0) begin
      weight_position = 300;
      weight_bending = 200;
      weight_time = 60;
    end
    prepare(120, random_knobs, 25, 20);
    set_run(1);
    fork
      send_plan();
      begin
        wait_core(60);
        check_counters("while counting");
      end
    join
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after random traffic");
    halt_and_drain();
    $display("random: %0d crossings, %0d table writes", plan.size(), load_writes);
  endtask

  // HALT AND RUN
  task automatic check_register_map();
    check_reg(ADDR_ID, ID_VALUE, "ID");
    write_reg(ADDR_ID, 32'h0);
    check_reg(ADDR_ID, ID_VALUE, "ID after a write");
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_reg(ADDR_CONTROL, 32'd0, "CONTROL");
    check_status(32'd0, "halted");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(32'd0, "after a write");
    write_reg(ADDR_STATION_ENABLE, 32'h0000_000F);
    check_reg(ADDR_STATION_ENABLE, 32'd0, "STATION_ENABLE");
    for (int c = 0; c < 5; c++)
      write_reg(ADDR_COUNTERS + 16'(c), 32'h1234_5678);
    check_counters("after writes to the counters");

    // unmapped addresses ignore writes and read 0
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      check_reg(unmapped[i], 32'd0, "unmapped address");
    end

    // weights read back sign-extended, code tables with bits 31:8 zero
    write_reg(weight_address(9, 11), 32'h1234_5800);
    check_reg(weight_address(9, 11), 32'hFFFF_F800, "negative weight");
    write_reg(weight_address(9, 11), 32'hFFFF_F7FF);
    check_reg(weight_address(9, 11), 32'h0000_07FF, "positive weight");
    check_reg(weight_address(9, 12), 32'd0, "unmapped weight number");
    write_reg(ADDR_MOMENTUM + 16'd1023, 32'hFFFF_FFA5);
    check_reg(ADDR_MOMENTUM + 16'd1023, 32'h0000_00A5, "momentum row 1023");
    write_reg(ADDR_VELOCITY + 16'd1023, 32'h8000_005A);
    check_reg(ADDR_VELOCITY + 16'd1023, 32'h0000_005A, "velocity row 1023");
    write_reg(window_address(4, 511), 32'hDEAD_BEEF);
    check_reg(window_address(4, 511), 32'hDEAD_BEEF, "T24 row 511");
    loaded_pattern[9] = 0;
    loaded_momentum[1023] = 0;
    loaded_velocity[1023] = 0;
    loaded_window[4][511] = 0;
  endtask

  // Each weight gets its own value, and the unmapped numbers 12 to 15 are written last.
  function automatic logic [11:0] weight_probe(int p, int w);
    logic [11:0] value;
    value = {p[3:0], w[3:0], p[3:0] ^ w[3:0]};
    return ((p + w) % 2) ? ~value : value;
  endfunction

  function automatic logic [31:0] extended(logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  task automatic check_every_weight();
    for (int p = 0; p < 10; p++)
      for (int w = 0; w < 16; w++)
        write_reg(weight_address(p, w), {rnd() & 20'hFFFFF, weight_probe(p, w)});
    for (int p = 0; p < 10; p++) begin
      for (int w = 0; w < 16; w++)
        check_reg(weight_address(p, w), (w < 12) ? extended(weight_probe(p, w)) : 32'd0, "weight of every number");
      loaded_pattern[p] = 0;
    end

    // number 11 was written last, so a write to number 0 must now leave it alone
    for (int p = 0; p < 10; p++)
      write_reg(weight_address(p, 0), {20'd0, ~weight_probe(p, 0)});
    for (int p = 0; p < 10; p++) begin
      check_reg(weight_address(p, 0), extended(~weight_probe(p, 0)), "weight 0 written again");
      check_reg(weight_address(p, 11), extended(weight_probe(p, 11)), "weight 11 after weight 0 was written again");
    end
  endtask

  logic [15:0] unmapped [$] = '{16'h0004, 16'h000F, 16'h0015, 16'h001F, 16'h00FF, 16'h010C, 16'h019F,
                                16'h01A0, 16'h0200, 16'h0FFF, 16'h1A00, 16'h1FFF, 16'h2800, 16'h3000,
                                16'h8001, 16'hFFFF};

  task automatic test_halt_run();
    int          momentum_row;
    int          window_table;
    int          window_row;
    int          pattern;
    int          count [1024];
    logic [31:0] data;
    int unsigned held_ack [3];

    // a few rows loaded first so that aliasing writes would show
    generate_tables();
    load_window(0, 0);
    load_pattern(9);
    check_register_map();
    check_reg(window_address(0, 0), model.window[0][0], "T12 row 0 after unmapped writes");
    for (int w = 0; w < 11; w++)
      check_reg(weight_address(9, w), weight_readback(9, w), "weight after unmapped writes");
    check_every_weight();
    load_pattern(9);

    make_palette(6);
    plan.delete();
    plan_crossings(150, '{seed_percent: 100, link_percent: 90, noise_percent: 30, near_percent: 20,
                           valid_low_percent: 5, miss_percent: 5}, 30, 10);
    load_plan();

    // rows that the traffic uses, to be touched while running and while draining
    foreach (count[row]) count[row] = 0;
    momentum_row = -1;
    foreach (plan[i]) begin
      result_t r;
      model.clear_usage();
      r = model.predict(plan[i].x);
      foreach (model.used_momentum[row])
        if (model.used_momentum[row]) count[row]++;
    end
    foreach (count[row])
      if (momentum_row < 0 || count[row] > count[momentum_row])
        momentum_row = row;
    window_table = 0;
    window_row = (palette[0] >> 1) & 511;
    pattern = 9;
    $display("halt_run: momentum row %0d used by %0d crossings", momentum_row, count[momentum_row]);

    // The window and weight writes below move fits to other code rows, so the rows of every
    // crossing are loaded for the tables before, between and after those writes.
    model.clear_usage();
    for (int step = 0; step < 3; step++) begin
      if (step == 1)
        model.window[window_table][window_row] ^= 32'h0000_0700;
      if (step == 2)
        model.weight[pattern][1] ^= 12'h005;
      foreach (plan[i])
        void'(model.predict(plan[i].x));
    end
    model.window[window_table][window_row] ^= 32'h0000_0700;
    model.weight[pattern][1] ^= 12'h005;
    load_used();

    check_counters("before running");
    set_run(1);
    fork
      repeat (3) send_plan();
      begin
        wait_core(40);
        check_status(32'd3, "running with traffic");

        // table and weight accesses while running: acknowledged, not performed
        write_reg(window_address(window_table, window_row), ~model.window[window_table][window_row]);
        check_reg(window_address(window_table, window_row), 32'd0, "window row while running");
        write_reg(weight_address(pattern, 0), {20'd0, ~model.weight[pattern][0]});
        check_reg(weight_address(pattern, 0), 32'd0, "weight while running");
        write_reg(ADDR_MOMENTUM + 16'(momentum_row), {24'd0, ~model.momentum[momentum_row]});
        check_reg(ADDR_MOMENTUM + 16'(momentum_row), 32'd0, "momentum row while running");
        check_reg(ADDR_VELOCITY + 16'd1023, 32'd0, "velocity row while running");
        check_reg(ADDR_CONTROL, 32'd1, "CONTROL while running");
        check_counters("while counting");

        // run changes with crossings in flight; accesses right after a halt wait for the drain
        for (int i = 0; i < 8; i++) begin
          set_run(0);
          case (i)
            0: begin
              write_reg(ADDR_MOMENTUM + 16'(momentum_row), {24'd0, model.momentum[momentum_row] ^ 8'h3C});
              held_ack[0] = last_ack_edge;
              model.momentum[momentum_row] ^= 8'h3C;
            end
            1: begin
              write_reg(window_address(window_table, window_row), model.window[window_table][window_row] ^ 32'h0000_0700);
              held_ack[1] = last_ack_edge;
              model.window[window_table][window_row] ^= 32'h0000_0700;
            end
            2: begin
              write_reg(weight_address(pattern, 1), {20'd0, model.weight[pattern][1] ^ 12'h005});
              held_ack[2] = last_ack_edge;
              model.weight[pattern][1] ^= 12'h005;
            end
            default: check_reg(ADDR_CONTROL, 32'd0, "CONTROL after a halt");
          endcase
          wait_core(rand_range(4, 30));
          set_run(1);
          wait_core(rand_range(4, 30));
        end
        check_counters("while counting after run changes");
      end
    join
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after the traffic");
    halt_and_drain();
    check_status(32'd0, "drained");

    // a held access is acknowledged only after the last accepted crossing has left
    for (int h = 0; h < 3; h++) begin
      int unsigned last_a;
      last_a = 0;
      foreach (records[i])
        if ((records[i].accept == ACCEPTED || records[i].seen == ACCEPTED) && records[i].edge_a < held_ack[h] &&
            records[i].edge_a > last_a)
          last_a = records[i].edge_a;
      if (held_ack[h] <= last_a + WORD1_LATENCY + 1)
        fail($sformatf("access held for the drain acknowledged at edge %0d, last crossing at edge %0d", held_ack[h], last_a));
    end

    check_reg(ADDR_MOMENTUM + 16'(momentum_row), {24'd0, model.momentum[momentum_row]}, "momentum row written while draining");
    check_reg(window_address(window_table, window_row), model.window[window_table][window_row], "window row written while draining");
    check_reg(weight_address(pattern, 0), weight_readback(pattern, 0), "weight written while running");
    check_reg(weight_address(pattern, 1), weight_readback(pattern, 1), "weight written while draining");
  endtask

  // MUTANTS THAT NO PORT SHOWS
  // Two survivors of the sign-off mutant draws change nothing at the ports, so no run can catch them:
  // - u_segment_input.compare_valid without its reset. After a reset only a lane that holds a seed
  //   reads the compare copy, and the first seed after a reset finds the copy reloaded for its own
  //   crossing one edge before its in-window stage.
  // - u_ghost_cancel.candidate[157] inverted, the curvature sign of the phase A track of the station 2
  //   seed in the hold register. The inversion also feeds the register's hold path, so the bit
  //   toggles at each edge without a load, and the winner register takes it exactly two edges after
  //   the load, inverted twice. Loads are two cycles apart at least, because a cycle A cannot follow
  //   a cycle A.
  // The reset term of the SEEDS and TRACKS gate enables shows only when test mode ends a core reset
  // after one core edge. A functional reset spans two edges at least, and the lanes' valid bits are
  // already clear at the second.

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] values [5];
    int          rows [$];
    bit          ok;

    prepare(120, full_knobs, 10, 0);
    set_run(1);
    for (int i = 0; i < 60; i++)
      traffic.push_back(plan[i]);
    wait_core(70);

    // core reset alone in mid-traffic; the next access starts in the first clk_reg cycle after it
    core_reset_pulse(60.0);
    check_reg(ADDR_CONTROL, 32'd0, "CONTROL after a core reset");
    check_counters("after a core reset");
    check_status(32'd0, "after a core reset");
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("halted after a core reset");

    // weights and tables are kept
    foreach (model.used_window[t, row])
      if (model.used_window[t][row] && rows.size() < 8) begin
        check_reg(window_address(t, row), model.window[t][row], "window row kept through a core reset");
        rows.push_back(row);
      end
    foreach (model.used_pattern[p])
      if (model.used_pattern[p])
        for (int w = 0; w < 12; w++)
          check_reg(weight_address(p, w), weight_readback(p, w), "weight kept through a core reset");
    set_run(1);
    for (int i = 60; i < 120; i++)
      traffic.push_back(plan[i]);
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after traffic on kept tables");
    halt_and_drain();

    // core reset while an access is outstanding: performed and acknowledged after the release
    raise_request(1, window_address(2, 7), 32'hA5A5_5A5A);
    #30;
    core_reset_pulse(150.0);
    await_ack(data, ok);
    if (ok)
      accesses_done++;
    release_request();
    model.window[2][7] = 32'hA5A5_5A5A;
    check_reg(window_address(2, 7), 32'hA5A5_5A5A, "write outstanding over a core reset");
    raise_request(0, window_address(2, 7), 0);
    #30;
    core_reset_pulse(150.0);
    await_ack(data, ok);
    if (ok)
      accesses_done++;
    release_request();
    if (data !== 32'hA5A5_5A5A)
      fail($sformatf("read outstanding over a core reset returned %h", data));

    // a write of RUN held past its acknowledge across a core reset is not repeated
    for (int i = 0; i < 60; i++)
      traffic.push_back(plan[i]);
    wait_core(6);
    run_window = 2 * (run_window / 2 + 1) + 1;
    run_state = EITHER;
    raise_request(1, ADDR_CONTROL, 32'd1);
    await_ack(data, ok);
    if (ok)
      accesses_done++;
    run_state = ACCEPTED;
    fork
      begin
        #80;
        core_reset_pulse(30.0);
      end
      repeat (4) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1)
          fail("reg_ack fell while reg_req was held");
      end
    join
    release_request();
    check_reg(ADDR_CONTROL, 32'd0, "CONTROL after a core reset during a held write");
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("trigger halted after a core reset during a held write");

    // core reset on a write cycle of a table load: no other row changes
    for (int i = 0; i < 12; i++) begin
      load_window(0, 200 + i);
      load_momentum(900 + i);
    end
    for (int k = 0; k < 12; k++) begin
      logic [15:0] addr;
      logic [31:0] value;
      value = rnd();
      if (k % 2 == 0) begin
        addr = window_address(0, 200 + k);
        model.window[0][200 + k] = value;
      end else begin
        addr = ADDR_MOMENTUM + 16'(900 + k);
        model.momentum[900 + k] = value[7:0];
      end
      raise_request(1, addr, value);
      #(20.0 + 9.0 * k);
      core_reset_pulse(30.0);
      await_ack(data, ok);
      if (ok)
        accesses_done++;
      release_request();
    end
    for (int i = 0; i < 12; i++) begin
      check_reg(window_address(0, 200 + i), model.window[0][200 + i], "T12 row after core resets during loads");
      check_reg(ADDR_MOMENTUM + 16'(900 + i), {24'd0, model.momentum[900 + i]}, "momentum row after core resets during loads");
    end
    set_run(1);
    for (int i = 0; i < 40; i++)
      traffic.push_back(plan[i]);
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after the core reset cases");

    // core reset pin pulsed in test mode: run bit, counters and crossings in flight are kept
    for (int i = 40; i < 100; i++)
      traffic.push_back(plan[i]);
    wait_core(40);
    test_mode = 1;
    wait_core(2);
    rst_core_n = 0;
    check_reg(ADDR_CONTROL, 32'd1, "CONTROL with the core reset pin low in test mode");
    test_mode_release(rst_core_n);
    check_reg(ADDR_CONTROL, 32'd1, "CONTROL after a core reset pin pulse in test mode");
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after a core reset pin pulse in test mode");

    // a STATUS read outstanding over a short core reset in mid-traffic sees the pipeline empty
    for (int i = 100; i < 120; i++)
      traffic.push_back(plan[i]);
    wait_core(30);
    raise_request(0, ADDR_STATUS, 0);
    #30;
    core_reset_pulse(15.0);
    await_ack(data, ok);
    if (ok)
      accesses_done++;
    release_request();
    if (data !== 32'd0)
      fail($sformatf("STATUS outstanding over a core reset in mid-traffic read %h", data));
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after a short core reset in mid-traffic");

    // SEEDS and TRACKS read in the first core cycle after a core reset that met both lanes busy,
    // with the pin edges at eight phases of the core clock
    for (int k = 0; k < 8; k++) begin
      set_run(1);
      for (int i = 0; i < 40; i++)
        traffic.push_back(plan[i]);
      wait_core(30);
      raise_request(0, ADDR_COUNTERS + 16'(1 + k % 2), 0);
      #(20.0 + 1.5 * k);
      core_reset_pulse(40.0 + 3.5 * k);
      await_ack(data, ok);
      if (ok)
        accesses_done++;
      release_request();
      if (data !== 32'd0)
        fail($sformatf("counter %h read right after a core reset in mid-traffic: %0d", ADDR_COUNTERS + 16'(1 + k % 2), data));
      wait_traffic();
    end
    check_counters("after core resets with both lanes busy");

    // Test mode entered with the core reset pin low releases the reset at once. With one core edge
    // inside the reset, the seeds and tracks that it cleared must not be counted after it.
    for (int k = 0; k < 2; k++) begin
      set_run(1);
      for (int i = 0; i < 40; i++)
        traffic.push_back(plan[i]);
      wait_core(30 + k);
      rst_core_n = 0;
      core_reset_time = $realtime;
      core_reset_asserted();
      @(negedge clk_core);
      test_mode = 1;
      check_reg(ADDR_COUNTERS + 16'd1, 32'd0, "SEEDS after a core reset ended by test mode");
      check_reg(ADDR_COUNTERS + 16'd2, 32'd0, "TRACKS after a core reset ended by test mode");
      test_mode_release(rst_core_n);
      wait_traffic();
    end
    check_counters("after core resets ended by test mode");
    halt_and_drain();
  endtask

  // REGISTER RESET
  task automatic test_reset_reg();
    logic [31:0] data;
    bit          ok;
    int          cycles;

    prepare(120, full_knobs, 10, 0);
    set_run(1);
    for (int n = 0; n < 3; n++)
      send_plan();
    wait_core(40);

    // register reset alone in mid-request; the abandoned read is repeated in the first cycle after
    raise_request(0, ADDR_COUNTERS, 0);
    @(posedge clk_reg);
    #15;
    reg_reset_begin();
    #60;
    reg_req = 0;
    @(posedge clk_reg);
    #5;
    rst_reg_n = 1;
    check_counters("first access after a register reset");
    check_reg(ADDR_ID, ID_VALUE, "ID after a register reset");

    // a request to halt raised and dropped during the reset is never taken
    @(posedge clk_reg);
    #5;
    reg_reset_begin();
    raise_request(1, ADDR_CONTROL, 32'd0);
    repeat (3) @(negedge clk_reg);
    reg_req = 0;
    @(posedge clk_reg);
    #5;
    rst_reg_n = 1;
    check_reg(ADDR_CONTROL, 32'd1, "CONTROL after a request during a register reset");

    // request held high through the reset is taken after the release
    raise_request(0, ADDR_ID, 0);
    #10;
    reg_reset_begin();
    #120;
    @(posedge clk_reg);
    #5;
    rst_reg_n = 1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < MAX_ACCESS_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail("request held through a register reset never acknowledged");
    end else begin
      accesses_done++;
      held_rdata = reg_rdata;
      if (reg_rdata !== ID_VALUE)
        fail($sformatf("request held through a register reset read %h", reg_rdata));
      if (cycles > 13)
        fail($sformatf("request held through a register reset taken after %0d clk_reg cycles", cycles));
    end
    release_request();
    check_counters("while counting after register resets");

    // register reset pin pulsed in test mode: requests are taken and the read data is kept
    test_mode = 1;
    @(negedge clk_reg);
    rst_reg_n = 0;
    check_reg(ADDR_ID, ID_VALUE, "ID with the register reset pin low in test mode");
    test_mode_release(rst_reg_n);
    repeat (4) @(negedge clk_reg);
    check_reg(ADDR_CONTROL, 32'd1, "CONTROL after a register reset pin pulse in test mode");

    // an abandoned weight write changes the weight whole or not at all
    halt_and_drain();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] first;
      int          p;
      p = 9;
      while (!loaded_pattern[p] && p > 0)
        p--;
      if (!loaded_pattern[p])
        load_pattern(p);
      first = {20'd0, ~model.weight[p][3]};
      raise_request(1, weight_address(p, 3), first);
      #(15.0 + 25.0 * k);
      reg_reset_begin();
      reg_addr = weight_address(p, 4);
      reg_wdata = ~first;
      #100;
      reg_req = 0;
      @(posedge clk_reg);
      #5;
      rst_reg_n = 1;
      read_reg(weight_address(p, 3), data);
      if (data !== weight_readback(p, 3) && data !== {{20{first[11]}}, first[11:0]})
        fail($sformatf("weight written across a register reset reads %h", data));
      check_reg(weight_address(p, 4), weight_readback(p, 4), "weight beside an abandoned write");
      write_reg(weight_address(p, 3), {20'd0, model.weight[p][3]});
      write_reg(weight_address(p, 4), {20'd0, model.weight[p][4]});
    end
    set_run(1);
    send_plan();
    wait_traffic();
    wait_core(WORD1_LATENCY + 6);
    check_counters("after the register reset cases");
    halt_and_drain();
  endtask

  // GHOST CANCELLATION
  task automatic test_ghost();
    crossing_t x;

    generate_tables();
    open_windows(0, 0, 20, 10);

    // muon P on slot 0 of cycle A everywhere, muon Q on slot 0 of cycle B of stations 2 to 4
    x = blank_crossing();
    for (int st = 1; st <= 4; st++)
      put(x, st, 0, make_segment(-1000, 0, 6, 10));
    for (int st = 2; st <= 4; st++)
      put(x, st, 3, make_segment(4000, 0, 3, 10));
    expect_scenario("ghost across cycles", x, 4'b1111, -1000, 4'b1110, 4000);
    add(x, 0);
    add(x, 1);

    // Q seeded by station 1 in cycle B
    x = blank_crossing();
    for (int st = 1; st <= 4; st++)
      put(x, st, 0, make_segment(-1000, 0, 6, 10));
    put(x, 1, 3, make_segment(4000, 0, 3, 10));
    for (int st = 3; st <= 4; st++)
      put(x, st, 3, make_segment(4000, 0, 3, 10));
    expect_scenario("ghost across cycles, station 1 seed", x, 4'b1111, -1000, 4'b1101, 4000);
    add(x, 0);

    // Q on the west neighbour slot of cycle A
    x = blank_crossing();
    for (int st = 1; st <= 4; st++)
      put(x, st, 0, make_segment(-1000, 0, 6, 10));
    put(x, 1, 3, make_segment(4000, 0, 3, 10));
    for (int st = 3; st <= 4; st++)
      put(x, st, 1, make_segment(4000, 0, 3, 10));
    expect_scenario("ghost across slots", x, 4'b1111, -1000, 4'b1101, 4000);
    add(x, 2);

    // chain: C1 shares with C2, C2 with C3, so C1 and C3 are sent
    set_window(3, 5, window_entry(-3000, 20, 10));
    set_window(4, 5, window_entry(1000, 20, 10));
    set_window(0, 9, window_entry(0, 0, 10));
    set_window(1, 9, window_entry(500, 20, 10));
    set_window(2, 9, window_entry(-1000, 20, 10));
    x = blank_crossing();
    put(x, 1, 0, make_segment(-3000, 0, 7, 10));
    put(x, 3, 0, make_segment(-3000, 3, 7, 10));
    put(x, 4, 0, make_segment(-3000, 4, 7, 10));
    put(x, 2, 0, make_segment(0, 10, 4, 10));
    put(x, 4, 1, make_segment(1000, 11, 6, 10));
    put(x, 1, 3, make_segment(2000, 19, 2, 10));
    put(x, 3, 3, make_segment(2500, 20, 2, 10));
    expect_scenario("chain", x, 4'b1101, -3000, 4'b1101, 2000);
    add(x, 0);
    add(x, 3);

    // ties: station 1 B before station 2 A on equal stations and quality
    x = blank_crossing();
    put(x, 2, 0, make_segment(500, 0, 4, 10));
    put(x, 3, 0, make_segment(505, 0, 4, 10));
    put(x, 1, 3, make_segment(-500, 0, 4, 10));
    put(x, 3, 1, make_segment(-505, 0, 4, 10));
    expect_scenario("tie on seed station", x, 4'b0101, -500, 4'b0110, 500);
    add(x, 0);

    // tie on everything but the cycle, sharing a segment: only cycle A is sent
    x = blank_crossing();
    put(x, 1, 0, make_segment(100, 0, 3, 10));
    put(x, 1, 3, make_segment(100, 1, 3, 10));
    put(x, 3, 1, make_segment(105, 0, 5, 10));
    expect_scenario("tie on cycle", x, 4'b0101, 100, 4'b0000, 0);
    add(x, 0);

    // more stations win over more quality
    x = blank_crossing();
    put(x, 1, 0, make_segment(-1500, 0, 1, 10));
    put(x, 2, 1, make_segment(-1500, 0, 1, 10));
    put(x, 3, 2, make_segment(-1500, 0, 1, 10));
    put(x, 1, 3, make_segment(1500, 0, 7, 10));
    put(x, 4, 4, make_segment(1500, 0, 7, 10));
    expect_scenario("stations before quality", x, 4'b0111, -1500, 4'b1001, 1500);
    add(x, 0);

    // more quality wins on equal stations
    x = blank_crossing();
    put(x, 2, 0, make_segment(700, 0, 2, 10));
    put(x, 3, 0, make_segment(700, 0, 2, 10));
    put(x, 2, 3, make_segment(-700, 0, 6, 10));
    put(x, 4, 3, make_segment(-700, 0, 6, 10));
    expect_scenario("quality before seed station", x, 4'b1010, -700, 4'b0110, 700);
    add(x, 0);

    // the nearest segment wins, the lower index on equal distance
    // Large weights make the choice of segment show in both codes.
    for (int w = 0; w < 12; w++)
      set_weight(9, w, (w % 3 == 0) ? 600 + 100 * w : (w % 3 == 1) ? 50 : 300);
    x = blank_crossing();
    put(x, 1, 0, make_segment(0, 0, 5, 10));
    put(x, 2, 1, make_segment(12, 0, 1, 10));
    put(x, 2, 2, make_segment(-12, 0, 7, 10));
    put(x, 2, 4, make_segment(3, 0, 2, 10));
    put(x, 3, 5, make_segment(-19, 0, 2, 10));
    put(x, 3, 4, make_segment(21, 0, 7, 10));
    put(x, 4, 2, make_segment(5, 0, 4, 14));
    put(x, 4, 1, make_segment(5, 0, 4, 6));
    add(x, 0);

    // chains of four, with each candidate once at the head
    for (int head = 0; head < 4; head++) begin
      int order [4];
      foreach (order[rank])
        order[rank] = (head + rank) % 4;
      add_chain_of_four(order);
    end

    run_directed("ghost cases");
    run_slot_pairs();
  endtask

  // FIT, SEEDS AND VALID BITS
  task automatic test_fit();
    crossing_t x;
    int        cases [5][3] = '{'{511, 511, 1}, '{512, 0, 0}, '{-512, 0, 0}, '{-512, 0, -1}, '{600, 0, 0}};

    generate_tables();
    open_windows(0, 0, 20, 10);
    open_windows(255, 0, 20, 10);

    // curvature of 2^24 and -2^24 plus change: out of range, wrapped and counted
    for (int w = 0; w < 12; w++)
      set_weight(9, w, (w % 3 == 0) ? -2048 : 0);
    x = blank_crossing();
    for (int st = 1; st <= 4; st++)
      put(x, st, 0, make_segment(-2048, 0, 7, 9));
    add(x, 0);
    x = blank_crossing();
    for (int st = 1; st <= 4; st++)
      put(x, st, 3, make_segment(2047, 0, 5, 200));
    add(x, 0);

    // range edges of the code: C = 1024 x1 + 2 b1 + b2 on stations 1 and 2
    for (int w = 0; w < 12; w++)
      set_weight(0, w, 0);
    set_weight(0, 0, 1024);
    set_weight(0, 1, 2);
    set_weight(0, 4, 1);
    foreach (cases[i]) begin
      x = blank_crossing();
      put(x, 1, 0, make_segment(cases[i][0], 2 * (cases[i][1] >> 1) + (cases[i][1] & 1), 3, 40));
      put(x, 2, 1, make_segment(cases[i][0], cases[i][2], 2, 41));
      add(x, i % 2);
    end
    run_directed("curvature range");

    // station 1 seeds only: every seed is processed
    generate_tables();
    open_windows(0, 0, 20, 10);
    for (int n = 0; n < 6; n++) begin
      x = blank_crossing();
      put(x, 1, 0, make_segment(-800 + 10 * n, 0, 5, 30));
      put(x, 2, 1, make_segment(-805 + 10 * n, 0, 4, 31));
      put(x, 3, 0, make_segment(-790 + 10 * n, 1, 6, 29));
      put(x, 1, 3, make_segment(900 - 10 * n, 1, 6, 80));
      put(x, 2, 5, make_segment(910 - 10 * n, 0, 3, 82));
      put(x, 4, 3, make_segment(895 - 10 * n, 0, 2, 79));
      expect_scenario("station 1 seeds only", x, 4'b0111, -800 + 10 * n, 4'b1011, 900 - 10 * n);
      add(x, 0);
    end
    // station 2 seeds only
    for (int n = 0; n < 4; n++) begin
      x = blank_crossing();
      put(x, 2, 0, make_segment(300 + n, 0, 5, 30));
      put(x, 3, 2, make_segment(305 + n, 0, 4, 31));
      put(x, 2, 3, make_segment(-300 - n, 0, 6, 80));
      put(x, 4, 5, make_segment(-310 - n, 0, 3, 82));
      put(x, 1, 1, make_segment(-300 - n, 0, 7, 80));
      expect_scenario("station 2 seeds only", x, 4'b0110, 300 + n, 4'b1010, -300 - n);
      add(x, 0);
    end

    // a low valid bit after a matching crossing: the same strong segment must not match
    x = blank_crossing();
    put(x, 1, 0, make_segment(300, 0, 5, 50));
    put(x, 3, 0, make_segment(300, 0, 7, 50));
    put(x, 3, 3, make_segment(305, 0, 7, 52));
    expect_scenario("valid station", x, 4'b0101, 300, 4'b0000, 0);
    add(x, 0);
    x.valid[2] = 2'b00;
    expect_scenario("station with valid low", x, 4'b0000, 0, 4'b0000, 0);
    add(x, 0);
    x.valid[2] = 2'b10;
    expect_scenario("station with valid low in cycle A", x, 4'b0101, 300, 4'b0000, 0);
    add(x, 1);
    x.valid[2] = 2'b11;
    x.valid[0] = 2'b00;
    expect_scenario("seed station with valid low", x, 4'b0000, 0, 4'b0000, 0);
    add(x, 0);
    x.valid[0] = 2'b11;
    x.valid[2] = 2'b01;
    put(x, 3, 0, make_segment(300, 0, 0, 50));
    expect_scenario("empty slot", x, 4'b0000, 0, 4'b0000, 0);
    add(x, 0);
    run_directed("seeds and valid bits");

    // every pattern, with every weight of it in use
    generate_tables();
    open_windows(100, 0, 2047, 255);
    open_windows(411, 0, 2047, 255);
    for (int p = 0; p < 10; p++)
      for (int w = 0; w < 12; w++)
        set_weight(p, w, (w % 3 == 0) ? 3 * (p + 1) * (w + 1) : (w % 3 == 1) ? -(2 * p + w + 1) * 5 : 7 * (p - w) + 1);
    for (int p = 0; p < 10; p++) begin
      logic [3:0] pattern;
      pattern = pattern_of(p);
      for (int variant = 0; variant < 2; variant++) begin
        int bend;
        bend = variant ? 823 - 1024 : 200;
        x = blank_crossing();
        for (int st = 1; st <= 4; st++)
          if (pattern[st - 1]) begin
            bit is_seed;
            is_seed = (st == (pattern[0] ? 1 : 2));
            put(x, st, is_seed ? 3 * variant : 1 + 3 * variant,
                make_segment(1000 - 400 * st + 37 * p, is_seed ? bend : bend + 13 * st - 40, 1 + st, 60 + 30 * st + p));
          end
        expect_scenario("every pattern", x, pattern, 1000 - 400 * (pattern[0] ? 1 : 2) + 37 * p, 4'b0000, 0);
        add(x, variant);
      end
    end
    run_directed("every pattern");
  endtask

  // RUN
  initial begin
    rng_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    void'(rnd());
    reset_both();
    case (test_name)
      "workload":   test_workload();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "halt_run":   test_halt_run();
      "random":     test_random();
      "ghost":      test_ghost();
      "fit":        test_fit();
      default:      fail({"unknown run ", test_name});
    endcase
    check_run_windows();
    check_ack_count();
    finish_run();
  end

endmodule
