// Core resets across register port accesses, with a scoreboard of the accesses that the core performs.
`timescale 1ns / 100fs
`ifdef NETLIST_CELLS
`include "core_reset_cells.svh"
`endif

module core_reset_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real REG_PERIOD = 50.0;
  localparam real REG_FIRST_RISE = CORE_PERIOD / 2;

  // Sweep dimensions. Each count is prime or coprime to the others and each stride coprime to its count, so
  // consecutive cases land far apart in every dimension and every value comes round.
  localparam int OFFSETS = 911;
  localparam real OFFSET_FIRST = -50.013;   // keeps every reset edge off the clock edges
  localparam real OFFSET_STEP = 0.55;
  localparam int OFFSET_STRIDE = 389;
  localparam int WIDTHS = 41;
  localparam real WIDTH_FIRST = 2.0;
  localparam real WIDTH_STEP = 3.7;
  localparam int WIDTH_STRIDE = 17;
  localparam int KINDS = 10;
  localparam int FOLLOWS = 3;

  localparam int ACK_CYCLES = 60;
  localparam int QUIET_CYCLES = 6;
  localparam int REQUEST_LEAD = 2;  // clk_reg cycles from the case start to the request

  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATION_ENABLE = 16'h0003;
  localparam logic [15:0] SEED_CUT = 16'h0004;
  localparam int TABLE_ROWS = 10;
  localparam logic [15:0] TABLE_ROW [TABLE_ROWS] = '{16'h1005, 16'h112c, 16'h1233, 16'h14f1, 16'h17a0, 16'h1801,
                                                     16'h22bc, 16'h23ff, 16'h2413, 16'h27e8};
  localparam int WEIGHT_ROWS = 6;
  localparam logic [15:0] WEIGHT_ROW [WEIGHT_ROWS] = '{16'h0100, 16'h011b, 16'h0145, 16'h0163, 16'h0188, 16'h019b};

  typedef enum int {
    CONTROL_READ, TABLE_WRITE, ENABLE_WRITE, WEIGHT_READ, CUT_READ,
    CONTROL_WRITE, TABLE_READ, ENABLE_READ, WEIGHT_WRITE, CUT_WRITE
  } kind_t;
  localparam string KIND_NAME [KINDS] = '{"CONTROL read", "table write", "STATION_ENABLE write", "weight read",
                                          "SEED_CUT read", "CONTROL write", "table read", "STATION_ENABLE read",
                                          "weight write", "SEED_CUT write"};

  // The master's second access follows the first after a gap or at once. In the third way the reset comes
  // first and the master raises its request in the first clk_reg cycle after the release.
  localparam int AFTER_GAP = 0;
  localparam int AT_ONCE = 1;
  localparam int AFTER_RELEASE = 2;
  localparam string FOLLOW_NAME [FOLLOWS] = '{"next after a gap", "next at once", "request after the release"};

  localparam int STAGES = 8;
  localparam int IDLE = 0;
  localparam int BEFORE_TAKE = 1;
  localparam int TAKEN = 2;
  localparam int PERFORMED = 3;
  localparam int FIRST_STAGE = 4;
  localparam int SECOND_STAGE = 5;
  localparam int ACK_HIGH = 6;
  localparam int DROPPED = 7;
  localparam string STAGE_NAME [STAGES] = '{"no request", "before the take", "request taken", "performed",
                                            "completion in the first synchronizer stage",
                                            "completion in the second synchronizer stage", "acknowledge high",
                                            "request dropped"};

  localparam int FAULT_KINDS = 13;
  localparam int IN_RESET = 0;
  localparam int NOT_AFTER_RELEASE = 1;
  localparam int NOT_PERFORMED = 2;
  localparam int HELD_VALUES = 3;
  localparam int CORE_DATA = 4;
  localparam int MODEL_DATA = 5;
  localparam int NO_ACK = 6;
  localparam int ACK_STUCK = 7;
  localparam int STRAY = 8;
  localparam int UNREQUESTED_ACK = 9;
  localparam int FORCED_EDGE = 10;
  localparam int UNKNOWN = 11;
  localparam int UNMET = 12;
  localparam string FAULT_NAME [FAULT_KINDS] = '{"acknowledged in the reset",
                                                 "acknowledged with no performance after the release",
                                                 "acknowledged with no performance",
                                                 "performed with other held values",
                                                 "read data differs from the core's read",
                                                 "value differs from the acknowledged writes",
                                                 "never acknowledged", "reg_ack stays high",
                                                 "performed with no request open", "acknowledge with no request",
                                                 "forced edge not taken", "unknown value",
                                                 "part of the sweep never met"};

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;
  wire  [39:0]  cand_word;
  wire          cand_valid;
  wire  [8:0]   scan_out;

  dambulla_pta dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .st1_seg     (102'd0),
    .st2_seg     (102'd0),
    .st3_seg     (102'd0),
    .st4_seg     (102'd0),
    .st1_valid   (1'b0),
    .st2_valid   (1'b0),
    .st3_valid   (1'b0),
    .st4_valid   (1'b0),
    .st_bx_first (1'b0),
    .cand_word   (cand_word),
    .cand_valid  (cand_valid),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // OBSERVED REGISTERS
`ifdef NETLIST
  wire        core_reset_n = `CORE_RESET_N;
  wire        reg_reset_n = `REG_RESET_N;
  wire [2:0]  access_state = `ACCESS_STATE;
  wire        request = `REQUEST_Q;
  wire        done_first = `DONE_FIRST;
  wire        done = `DONE_SYNCED;
  wire        held_write = `HELD_WRITE;
  wire [15:0] held_address = `HELD_ADDRESS;
  wire [31:0] held_data = `HELD_DATA;
  wire [31:0] core_read_data = `CORE_READ_DATA;
`else
  wire        core_reset_n = dut.u_core_reset.reset_n;
  wire        reg_reset_n = dut.u_reg_reset.reset_n;
  wire [2:0]  access_state = dut.u_control_page.state;
  wire        request = dut.u_config_port.request;
  wire        done_first = dut.u_config_port.u_done_sync.first_stage;
  wire        done = dut.u_config_port.u_done_sync.synced;
  wire        held_write = dut.u_config_port.held_write;
  wire [15:0] held_address = dut.u_config_port.held_address;
  wire [31:0] held_data = dut.u_config_port.held_data;
  wire [31:0] core_read_data = dut.u_control_page.read_data;
`endif
  wire        core_done = access_state[2];

  // CLOCKS
  // Four core periods fall 0.1 ns short of a clk_reg period, so the phase between the clocks walks through the
  // core cycle as the run goes on. Edge times are taken in the edge's own step.
  realtime core_rise = -1.0;
  realtime reg_rise = -1.0;
  real     phase_ns = 0.0;

  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    core_rise = $realtime;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
  end

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    #(REG_FIRST_RISE + phase_ns);
    forever begin
      clk_reg = 1'b1;
      reg_rise = $realtime;
      #(REG_PERIOD / 2);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  function automatic realtime next_reg_rise(realtime after);
    real periods;
    periods = $ceil((after - REG_FIRST_RISE - phase_ns) / REG_PERIOD - 1.0e-9);
    return REG_FIRST_RISE + phase_ns + periods * REG_PERIOD;
  endfunction

  // RUN SETTINGS
  string revision = "base";
  real   assert_ns = 6.0;
  int    case_count = OFFSETS * KINDS;  // every offset meets every access kind once
  int    first_case = 0;
  int    draw_seed = 1;
  bit    has_enable;
  bit    has_cut;

  // FAULTS
  int    faults = 0;
  int    fault_count [FAULT_KINDS];
  bit    watching = 1'b0;
  string case_label = "set-up";

  task automatic fault(int kind, string message);
    faults++;
    fault_count[kind]++;
    if (faults <= 40 || fault_count[kind] <= 3) begin
      $error("at %0.3f ns, %s: %s: %s", $realtime, case_label, FAULT_NAME[kind], message);
    end
  endtask

  // REGISTER MODEL
  // The value that a read must return, per address, from the acknowledged writes and the core resets.
  logic [31:0] model [logic [15:0]];

  function automatic bit is_register(logic [15:0] address);
    return address < 16'h0010;
  endfunction

  function automatic logic [31:0] stored(logic [15:0] address, logic [31:0] data);
    if (address == CONTROL) begin
      return {31'd0, data[0]};
    end else if (address == STATION_ENABLE) begin
      return has_enable ? {28'd0, data[3:0]} : 32'd0;
    end else if (address == SEED_CUT) begin
      return has_cut ? {31'd0, data[0]} : 32'd0;
    end else if (address[15:8] == 8'h01) begin
      return {{20{data[11]}}, data[11:0]};
    end else if (address[15:12] == 4'h1) begin
      return data;
    end
    return {24'd0, data[7:0]};
  endfunction

  function automatic void reset_model();
    model[CONTROL] = 32'd0;
    model[STATION_ENABLE] = has_enable ? 32'hf : 32'd0;
    model[SEED_CUT] = 32'd0;
  endfunction

  function automatic logic [31:0] draw();
    return $random(draw_seed);
  endfunction

  // Write data whose stored value differs from the one in force, so that a lost write shows
  function automatic logic [31:0] fresh_data(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] old_value;
    old_value = model.exists(address) ? model[address] : 32'd0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      data = draw();
      if (stored(address, data) != old_value && (is_register(address) || stored(address, data) != 0)) begin
        break;
      end
    end
    return data;
  endfunction

  // CORE RESET TRACKING
  // The reset counts from the first clk_reg edge at least assert_ns after the pin falls. The core is in reset
  // from the synchronizer's output falling until it rises.
  realtime fall_time = -1.0;
  realtime count_edge = -1.0;
  realtime assert_time = -1.0;
  realtime release_time = -1.0;
  event    pin_released;

  always @(negedge core_reset_n) begin
    assert_time = $realtime;
    if (watching) begin
      reset_model();
    end
  end

  always @(posedge core_reset_n) begin
    release_time = $realtime;
  end

  // PERFORMANCES
  // A performance is the access state entering DONE while the core is out of reset. The held registers are
  // taken at that moment and the core's read data half a nanosecond later, after the edge's updates.
  typedef struct {
    realtime     time_ns;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected;
  } performance_t;

  performance_t performances [$];

  always @(posedge core_done) begin
    performance_t entry;
    entry.time_ns = core_rise;
    entry.write = held_write;
    entry.address = held_address;
    entry.data = held_data;
    #0.5;
    if (watching && core_done === 1'b1 && core_reset_n === 1'b1) begin
      entry.read_data = core_read_data;
      entry.expected = model.exists(entry.address) ? model[entry.address] : 32'hx;
      if ($isunknown({entry.write, entry.address})) begin
        fault(UNKNOWN, $sformatf("held registers %b %h at a performance", entry.write, entry.address));
      end
      performances.push_back(entry);
    end
  end

  // OPEN ACCESS
  bit          open_access = 1'b0;
  bit          open_acked;
  bit          open_write;
  logic [15:0] open_address;
  logic [31:0] open_data;
  realtime     open_raise;
  int          open_takes;

  always @(posedge request) begin
    if (watching && open_access) begin
      open_takes++;
    end
  end

  // ACKNOWLEDGE PAIRING
  // Every acknowledge pairs with the latest performance of its own access, taken from after the release when
  // the reset counted before the acknowledge, and from before the reset when the acknowledge came first.
  localparam int ANY_TIME = 0;
  localparam int BEFORE_RESET = 1;
  localparam int AFTER_RESET = 2;

  int acknowledges = 0;
  int early_acks = 0;
  int reset_acks = 0;
  int performed_twice = 0;
  int retried = 0;

  task automatic drop_strays(realtime limit);
    while (performances.size() > 0 && performances[0].time_ns < limit) begin
      fault(STRAY, $sformatf("%s of %h at %0.3f ns", performances[0].write ? "write" : "read",
                             performances[0].address, performances[0].time_ns));
      void'(performances.pop_front());
    end
  endtask

  task automatic pair_acknowledge(realtime ack_time);
    logic [31:0]  read_data;
    performance_t chosen;
    int           window;
    int           found;
    int           in_span;

    #0.5;
    read_data = reg_rdata;
    if (!open_access || open_acked || reg_req !== 1'b1) begin
      fault(UNREQUESTED_ACK, $sformatf("reg_ack rose at %0.3f ns", ack_time));
      return;
    end
    open_acked = 1'b1;
    acknowledges++;
    drop_strays(open_raise);

    window = ANY_TIME;
    if (fall_time >= 0 && ack_time >= fall_time) begin
      if (ack_time < count_edge) begin
        window = BEFORE_RESET;
        early_acks++;
      end else if (release_time < fall_time || ack_time <= release_time) begin
        reset_acks++;
        fault(IN_RESET, $sformatf("%s of %h acknowledged %0.3f ns after the pin fell, %s",
                                  open_write ? "write" : "read", open_address, ack_time - fall_time,
                                  release_time < fall_time ? "the core still in reset" :
                                  $sformatf("the core released at %0.3f ns", release_time)));
      end else begin
        window = AFTER_RESET;
      end
    end

    found = 0;
    in_span = 0;
    while (performances.size() > 0 && performances[0].time_ns <= ack_time) begin
      performance_t entry;
      entry = performances.pop_front();
      in_span++;
      if (window == BEFORE_RESET && entry.time_ns >= assert_time) begin
        continue;
      end
      if (window == AFTER_RESET && entry.time_ns < release_time) begin
        continue;
      end
      chosen = entry;
      found = 1;
    end
    if (in_span > 1) begin
      performed_twice++;
    end
    if (open_takes > 1) begin
      retried++;
    end

    if (!found) begin
      fault(window == AFTER_RESET ? NOT_AFTER_RELEASE : NOT_PERFORMED,
            $sformatf("%s of %h acknowledged at %0.3f ns, %0d performances since its request, reset at %0.3f to %0.3f",
                      open_write ? "write" : "read", open_address, ack_time, in_span, fall_time, release_time));
    end else begin
      if (chosen.write !== open_write || chosen.address !== open_address ||
          (open_write && chosen.data !== open_data)) begin
        fault(HELD_VALUES, $sformatf("performed %b %h %h for %b %h %h", chosen.write, chosen.address, chosen.data,
                                     open_write, open_address, open_data));
      end
      if (open_write && read_data !== 32'd0) begin
        fault(CORE_DATA, $sformatf("write of %h returned %h", open_address, read_data));
      end
      if (!open_write && read_data !== chosen.read_data) begin
        fault(CORE_DATA, $sformatf("read of %h returned %h, the core read %h at %0.3f ns", open_address, read_data,
                                   chosen.read_data, chosen.time_ns));
      end
      if (!open_write && read_data !== chosen.expected) begin
        fault(MODEL_DATA, $sformatf("read of %h returned %h, expected %h", open_address, read_data, chosen.expected));
      end
    end

    // A register write acknowledged before the reset counted is cleared by it. The pairing runs half a
    // nanosecond after the edge, so a reset that fell in between has already cleared the model.
    if (open_write && (!is_register(open_address) || (window != BEFORE_RESET && assert_time < ack_time))) begin
      model[open_address] = stored(open_address, open_data);
    end
  endtask

  always @(posedge reg_ack) begin
    if (watching) begin
      pair_acknowledge(reg_rise);
    end
  end

  // The interface keeps reg_rdata from one acknowledge to the next. A change at any other edge is counted and
  // reported, and is not a fault of the reset rule.
  int      quiet_data_changes = 0;
  realtime ack_rise = -1.0;

  always @(posedge reg_ack) begin
    ack_rise = $realtime;
  end

  always @(reg_rdata) begin
    realtime change;
    change = $realtime;
    #0.2;
    if (watching && ack_rise != change) begin
      quiet_data_changes++;
    end
  end

  always @(reg_ack, request, done) begin
    if (watching && $isunknown({reg_ack, request, done})) begin
      fault(UNKNOWN, $sformatf("reg_ack %b, request %b, done %b", reg_ack, request, done));
    end
  end

  // REGISTER PORT MASTER
  // Inputs change at the falling edge of clk_reg. An access starts after gap falling edges, at once for none,
  // and ends at the falling edge that sees reg_ack low again.
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, int gap);
    repeat (gap) @(negedge clk_reg);
    open_write = write;
    open_address = address;
    open_data = data;
    open_raise = $realtime;
    open_takes = 0;
    open_acked = 1'b0;
    open_access = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < ACK_CYCLES && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b1) begin
      fault(NO_ACK, $sformatf("%s of %h raised at %0.3f ns", write ? "write" : "read", address, open_raise));
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b0) begin
      fault(ACK_STUCK, $sformatf("after the %s of %h", write ? "write" : "read", address));
    end
    open_access = 1'b0;
  endtask

  // FORCED EDGE
  // At the clk_reg edge less than assert_ns after the pin falls, the settle count may be seen at the port on
  // either side of its reset. The request and acknowledge flops each take, at random, the value that settled
  // high or low gives them, through their D pins for that edge alone, with scan enable held low.
  int forced [2][2];  // [settled seen by reg_ack][settled seen by request]
  int forced_live = 0;
  int forced_seen_settled = 0;  // the netlist itself still had settled high just before the edge

`ifdef SETTLE_COUNT
  localparam real FORCE_LEAD = 0.05;
  localparam real FORCE_HOLD = 0.2;

  task automatic force_edge(realtime edge_time);
    bit   request_settled;
    bit   ack_settled;
    logic take;
    logic finish;
    logic request_next;
    logic ack_next;

    #(edge_time - $realtime - FORCE_LEAD);
    if (&`SETTLE_COUNT) begin
      forced_seen_settled++;
    end
    take = reg_reset_n & reg_req & !reg_ack & !request & !done;
    finish = request & done;
    request_settled = draw() & 1;
    ack_settled = draw() & 1;
    request_next = (take & request_settled) | (!finish & request);
    ack_next = (finish & ack_settled) | (reg_ack & reg_req);
    force `REQUEST_D = request_next;
    force `ACK_D = ack_next;
`ifdef REQUEST_SCE
    force `REQUEST_SCE = 1'b0;
`endif
`ifdef ACK_SCE
    force `ACK_SCE = 1'b0;
`endif
    #(FORCE_LEAD + FORCE_HOLD);
    release `REQUEST_D;
    release `ACK_D;
`ifdef REQUEST_SCE
    release `REQUEST_SCE;
`endif
`ifdef ACK_SCE
    release `ACK_SCE;
`endif
    forced[ack_settled][request_settled]++;
    if (take === 1'b1 || finish === 1'b1) begin
      forced_live++;
    end
    #2.0;
    if (request !== request_next || reg_ack !== ack_next) begin
      fault(FORCED_EDGE, $sformatf("request %b and reg_ack %b after forcing %b and %b", request, reg_ack,
                                   request_next, ack_next));
    end
  endtask
`endif

  // CORE RESET PULSE
  int stage_met [STAGES];

  function automatic int handshake_stage();
    if (reg_ack === 1'b1 && reg_req === 1'b1) begin
      return ACK_HIGH;
    end
    if (reg_req !== 1'b1 && (reg_ack === 1'b1 || done === 1'b1 || done_first === 1'b1 || core_done === 1'b1 ||
                             request === 1'b1)) begin
      return DROPPED;
    end
    if (request === 1'b1) begin
      if (done === 1'b1) begin
        return SECOND_STAGE;
      end else if (done_first === 1'b1) begin
        return FIRST_STAGE;
      end else if (core_done === 1'b1) begin
        return PERFORMED;
      end
      return TAKEN;
    end
    return reg_req === 1'b1 ? BEFORE_TAKE : IDLE;
  endfunction

  localparam int PHASE_BINS = 10;
  int fall_phase [PHASE_BINS];
  int release_phase [PHASE_BINS];

  function automatic int phase_bin(realtime moment);
    return int'($floor((moment - next_reg_rise(moment) + REG_PERIOD) / (REG_PERIOD / PHASE_BINS))) % PHASE_BINS;
  endfunction

  function automatic string bin_list(int counts [PHASE_BINS]);
    string text = "";
    foreach (counts[bin]) begin
      text = {text, $sformatf(" %0d", counts[bin])};
    end
    return text;
  endfunction

  task automatic core_reset_pulse(real width);
    realtime next_edge;
    stage_met[handshake_stage()]++;
    fall_time = $realtime;
    fall_phase[phase_bin(fall_time)]++;
    count_edge = next_reg_rise(fall_time + assert_ns);
    next_edge = next_reg_rise(fall_time);
    rst_core_n = 1'b0;
`ifdef SETTLE_COUNT
    if (next_edge - fall_time < assert_ns) begin
      fork
        force_edge(next_edge);
      join_none
    end
`endif
    #(width);
    rst_core_n = 1'b1;
    release_phase[phase_bin($realtime)]++;
    ->pin_released;
  endtask

  // ONE CASE
  int cases = 0;
  int kind_cases [KINDS];
  int follow_cases [FOLLOWS];

  function automatic logic [15:0] case_address(kind_t kind, int index);
    case (kind)
      CONTROL_READ, CONTROL_WRITE: return CONTROL;
      ENABLE_READ, ENABLE_WRITE: return STATION_ENABLE;
      CUT_READ, CUT_WRITE: return SEED_CUT;
      TABLE_READ, TABLE_WRITE: return TABLE_ROW[(index / KINDS) % TABLE_ROWS];
      default: return WEIGHT_ROW[(index / KINDS) % WEIGHT_ROWS];
    endcase
  endfunction

  function automatic bit is_write(kind_t kind);
    return kind inside {CONTROL_WRITE, ENABLE_WRITE, CUT_WRITE, TABLE_WRITE, WEIGHT_WRITE};
  endfunction

  task automatic run_case(int index);
    kind_t       kind;
    logic [15:0] address;
    bit          write;
    real         offset;
    real         width;
    int          follow;

    kind = kind_t'(index % KINDS);
    follow = index % FOLLOWS;
    offset = OFFSET_FIRST + ((index * OFFSET_STRIDE) % OFFSETS) * OFFSET_STEP;
    width = WIDTH_FIRST + ((index * WIDTH_STRIDE) % WIDTHS) * WIDTH_STEP;
    address = case_address(kind, index);
    write = is_write(kind);
    case_label = $sformatf("case %0d (%s of %h, %s, offset %0.3f ns, width %0.1f ns)", index, KIND_NAME[kind],
                           address, FOLLOW_NAME[follow], offset, width);

    // A register read gets a value of its own first, so that a read from before the reset shows
    if (!write && is_register(address)) begin
      access(1'b1, address, address == CONTROL ? 32'h1 : fresh_data(address), 1);
    end

    @(negedge clk_reg);
    if (follow == AFTER_RELEASE) begin
      fork
        begin
          #(REG_PERIOD / 2 + offset - REG_PERIOD * $floor(offset / REG_PERIOD));
          core_reset_pulse(width);
        end
        begin
          @(pin_released);
          if ((index / FOLLOWS) % 2) begin
            @(posedge core_reset_n);
          end
          access(write, address, write ? fresh_data(address) : 32'd0, 1);
          access(!write, address, write ? 32'd0 : fresh_data(address), 0);
        end
      join
    end else begin
      fork
        begin
          #(REQUEST_LEAD * REG_PERIOD + offset);
          core_reset_pulse(width);
        end
        begin
          access(write, address, write ? fresh_data(address) : 32'd0, REQUEST_LEAD);
          access(!write, address, write ? 32'd0 : fresh_data(address), follow == AT_ONCE ? 0 : 2);
        end
      join
    end

    repeat (QUIET_CYCLES) @(negedge clk_reg);
    drop_strays($realtime);
    access(1'b0, address, 32'd0, 1);
    if (model[CONTROL] != 0) begin
      access(1'b1, CONTROL, 32'd0, 1);
    end
    cases++;
    kind_cases[kind]++;
    follow_cases[follow]++;
  endtask

  // SEQUENCE
  initial begin
    realtime started;

    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("assert_ns=%f", assert_ns));
    void'($value$plusargs("cases=%d", case_count));
    void'($value$plusargs("first_case=%d", first_case));
    void'($value$plusargs("seed=%d", draw_seed));
    if (!(revision inside {"base", "respin", "stepping3", "stepping4"})) begin
      $fatal(1, "unknown revision %s", revision);
    end
    has_enable = revision != "base";
    has_cut = revision inside {"stepping3", "stepping4"};

    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    reset_model();
    watching = 1'b1;

    // Known rows, written with RUN at 0 and read back
    for (int row = 0; row < TABLE_ROWS; row++) begin
      access(1'b1, TABLE_ROW[row], fresh_data(TABLE_ROW[row]), 1);
      access(1'b0, TABLE_ROW[row], 32'd0, 1);
    end
    for (int row = 0; row < WEIGHT_ROWS; row++) begin
      access(1'b1, WEIGHT_ROW[row], fresh_data(WEIGHT_ROW[row]), 1);
      access(1'b0, WEIGHT_ROW[row], 32'd0, 1);
    end

    started = $realtime;
    for (int index = first_case; index < first_case + case_count; index++) begin
      run_case(index);
    end

`ifdef NETLIST
    $display("core reset: %s netlist, phase %0.2f ns, assert_ns %0.2f, cases %0d to %0d, %0.1f us simulated",
`else
    $display("core reset: %s RTL, phase %0.2f ns, assert_ns %0.2f, cases %0d to %0d, %0.1f us simulated",
`endif
             revision, phase_ns, assert_ns, first_case, first_case + case_count - 1, ($realtime - started) / 1000.0);
    $display("  cases %0d, acknowledges %0d, before the reset counted %0d, in the reset %0d", cases, acknowledges,
             early_acks, reset_acks);
    $display("  accesses performed twice %0d, retried %0d, reg_rdata changed without an acknowledge %0d",
             performed_twice, retried, quiet_data_changes);
    for (int stage = 0; stage < STAGES; stage++) begin
      $display("  reset met %s: %0d", STAGE_NAME[stage], stage_met[stage]);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("  cases of %s: %0d", KIND_NAME[kind], kind_cases[kind]);
    end
    for (int follow = 0; follow < FOLLOWS; follow++) begin
      $display("  cases with %s: %0d", FOLLOW_NAME[follow], follow_cases[follow]);
    end
`ifdef SETTLE_COUNT
    $display("  forced edges %0d, with a take or finish pending %0d", forced[0][0] + forced[0][1] + forced[1][0] +
             forced[1][1], forced_live);
    $display("  settled seen by reg_ack and request: 00 %0d, 01 %0d, 10 %0d, 11 %0d", forced[0][0], forced[0][1],
             forced[1][0], forced[1][1]);
    $display("  settled still high in the netlist just before a forced edge: %0d", forced_seen_settled);
`endif
    $display("  reset fall after a clk_reg edge, %0.0f ns bins:%s", REG_PERIOD / PHASE_BINS, bin_list(fall_phase));
    $display("  pin release after a clk_reg edge, %0.0f ns bins:%s", REG_PERIOD / PHASE_BINS, bin_list(release_phase));

    case_label = "end of run";

    // A run too short to meet every stage, or a netlist whose forced edges never had a request to take or a
    // completion to finish, has not checked what it is for
    for (int stage = BEFORE_TAKE; stage < STAGES; stage++) begin
      if (stage_met[stage] == 0) begin
        fault(UNMET, $sformatf("the reset never met %s", STAGE_NAME[stage]));
      end
    end
`ifdef SETTLE_COUNT
    if (forced_live == 0 || forced[0][0] == 0 || forced[0][1] == 0 || forced[1][0] == 0 || forced[1][1] == 0) begin
      fault(UNMET, "a combination of forced edges, or a forced edge with a take or finish pending");
    end
`endif
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      if (fault_count[kind] != 0) begin
        $display("  fault %s: %0d", FAULT_NAME[kind], fault_count[kind]);
      end
    end
    if (faults != 0) begin
      $fatal(1, "core reset failed with %0d faults", faults);
    end
    $display("core reset passed");
    $finish;
  end

endmodule
