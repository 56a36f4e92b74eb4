// Resets the register port in the middle of writes to STATION_ENABLE, and to SEED_CUT where the netlist has it.
`timescale 1ns / 100fs
`include "station_cells.svh"

module station_reset_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real REG_PERIOD = 50.0;
  localparam int REPEAT = 0;        // the master repeats the write after the release
  localparam int OTHER_WRITE = 1;   // the master writes 0x0002 instead
  localparam int READ_BACK = 2;     // the master reads the written register instead
  localparam int FOLLOWS = 3;
  localparam string FLOPS [2] = '{"station enable flops", "cut flop"};
  localparam string REGISTER [2] = '{"STATION_ENABLE", "SEED_CUT"};
  // A reset pulse must outlast the cell models' flop delay of 1 ns, or the models swallow it while the master
  // takes it for a reset of the port.
  localparam int WIDTHS = 4;
  localparam real RESET_WIDTH [WIDTHS] = '{1.5, 3.0, 41.0, 130.0};
  localparam real CORE_RESET_WIDTH [WIDTHS] = '{2.0, 9.0, 37.0, 110.0};
  // The core reset returns the access state to idle through the reset synchronizer and the state register, one
  // model delay each. With a request held in the port the access start then rises at once, so a gate's enable
  // can move this long after the pin falls in any phase of the latch.
  localparam real CLEAR_DELAY = 3.0;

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

  // CLOCKS
  // clk_reg's first rising edge comes phase_ns after clk_core's. Four core periods fall 0.1 ns short of a
  // register-port period, so the phase also walks through the core cycle as the run goes on. The edge times
  // are taken in the same step as the edge, ahead of every cell that the edge wakes.
  realtime core_rise = -1.0;
  realtime core_fall = -1.0;

  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    core_rise = $realtime;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
    core_fall = $realtime;
  end

  real phase_ns = 0.0;
  real step_ns = 1.7;
  real core_step_ns = 6.1;

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("core_step_ns=%f", core_step_ns));
    #(CORE_PERIOD / 2 + phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // STATION CELLS
  wire gate_enable = `STATION_GATE.GATE;
  wire [3:0] flop_clock = {`STATION_FLOP_3.CLK, `STATION_FLOP_2.CLK, `STATION_FLOP_1.CLK, `STATION_FLOP_0.CLK};
  wire [3:0] disabled = {`STATION_FLOP_3.Q, `STATION_FLOP_2.Q, `STATION_FLOP_1.Q, `STATION_FLOP_0.Q};
  wire [3:0] enabled = ~disabled;

  int  faults = 0;
  bit  watching = 1'b0;
  bit  cut_write = 1'b0;          // the case writes SEED_CUT
  int  station_clocks = 0;
  int  cut_clocks = 0;
  realtime core_reset_fall = -1.0;

  task automatic fault(string message);
    faults++;
    if (faults <= 20) begin
      $error("at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // LATCH WINDOW
  // The gate's latch is open while its clock is low and closes at the rising edge, so its enable may only
  // move in the high phase, after the edge. The netlist's clock tree has no delay here, so clk_core stands for
  // the gate's own clock.
  // A move caused by the core reset is allowed only where the gate's flops are already held in reset, because
  // a runt pulse then changes nothing.
  int  reset_moves = 0;

  task automatic check_latch(string name, logic enable, logic flops_reset_n);
    if ($isunknown(enable)) begin
      fault($sformatf("%s gate enable unknown", name));
    end else if (clk_core !== 1'b1 || $realtime == core_rise) begin
      if (flops_reset_n === 1'b0 && core_reset_fall >= 0 && $realtime - core_reset_fall <= CLEAR_DELAY) begin
        reset_moves++;
      end else begin
        fault($sformatf("%s gate enable moved to %b in the latch's open phase", name, enable));
      end
    end
  endtask

  always @(gate_enable) begin
    if (watching) begin
      check_latch("station", gate_enable, `STATION_FLOP_0.RESET_B);
    end
  end

  // GATED CLOCK
  // Every edge at a station flop must be an edge of clk_core, and every pulse a whole high phase.
  int      pulses = 0;
  realtime pulse_time = -1.0;

  for (genvar station = 0; station < 4; station++) begin : g_station
    realtime flop_rise = -1.0;

    always @(flop_clock[station]) begin
      if (watching) begin
        if ($isunknown(flop_clock[station])) begin
          fault($sformatf("station %0d flop clock unknown", station + 1));
        end else if (flop_clock[station]) begin
          flop_rise = $realtime;
          if ($realtime != core_rise) begin
            fault($sformatf("station %0d flop clock rises off a clk_core edge", station + 1));
          end
          if (station == 0) begin
            station_clocks++;
            if (!cut_write) begin
              pulses++;
              if (pulses == 1) begin
                pulse_time = $realtime;
              end
            end
          end
        end else if ($realtime != core_fall || flop_rise != core_rise || flop_rise < 0) begin
          fault($sformatf("station %0d flop clock pulse from %0.3f ns is short", station + 1, flop_rise));
        end
      end
    end
  end

  always @(disabled) begin
    if (watching && $isunknown(disabled)) begin
      fault($sformatf("station enable flops unknown: %b", disabled));
    end
  end

`ifdef CUT_FLOP
  // CUT CELLS
  // The cut's gate and flop get the same checks as the station's. The flop's reset is the synchronized core
  // reset, which falls one model delay after the pin. A pulse while it is low loads nothing, and a pulse after
  // it belongs to a write performed after the release.
  wire     cut_gate_enable = `CUT_GATE.GATE;
  wire     cut_clock = `CUT_FLOP.CLK;
  wire     cut_reset_n = `CUT_FLOP.RESET_B;
  wire     cut = `CUT_FLOP.Q;
  realtime cut_rise = -1.0;
  realtime cut_reset_fall = -1.0;
  int      late_pulses = 0;
  int      held_pulses = 0;

  always @(negedge cut_reset_n) begin
    cut_reset_fall = $realtime;
  end

  always @(cut_gate_enable) begin
    if (watching) begin
      check_latch("cut", cut_gate_enable, cut_reset_n);
    end
  end

  always @(cut_clock) begin
    if (watching) begin
      if ($isunknown(cut_clock)) begin
        fault("cut flop clock unknown");
      end else if (cut_clock) begin
        cut_rise = $realtime;
        cut_clocks++;
        if ($realtime != core_rise) begin
          fault("cut flop clock rises off a clk_core edge");
        end
        if (cut_reset_n !== 1'b1) begin
          held_pulses++;
        end else if (cut_write) begin
          pulses++;
          if (pulses == 1) begin
            pulse_time = $realtime;
          end
          if (core_reset_fall >= 0 && cut_reset_fall >= core_reset_fall) begin
            late_pulses++;
          end
        end
      end else if ($realtime != core_fall || cut_rise != core_rise || cut_rise < 0) begin
        fault($sformatf("cut flop clock pulse from %0.3f ns is short", cut_rise));
      end
    end
  end

  always @(cut) begin
    if (watching && $isunknown(cut)) begin
      fault("cut flop unknown");
    end
  end
`endif

  function automatic logic [3:0] stored(bit cut_register);
`ifdef CUT_FLOP
    if (cut_register) begin
      return {3'd0, cut};
    end
`endif
    return enabled;
  endfunction

  // REGISTER PORT MASTER
  // Inputs change at the falling edge of clk_reg, as the board drives them.
  realtime reset_time = -1.0;
  realtime ack_rise = -1.0;
  logic    ack_reset_n = 1'b1;

  always @(posedge reg_ack) begin
    ack_rise = $realtime;
`ifdef CUT_FLOP
    ack_reset_n = cut_reset_n;
`endif
  end

  task automatic drive(bit write, logic [15:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic release_request();
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b0) begin
      fault("reg_ack stays high after the request fell");
    end
    @(negedge clk_reg);
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk_reg);
    drive(write, address, data);
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b1) begin
      fault($sformatf("no acknowledge for address %h", address));
    end
    read_data = reg_rdata;
    release_request();
  endtask

  task automatic check_register(bit cut_register, logic [3:0] expected, string when);
    logic [31:0] read_data;
    if (stored(cut_register) !== expected) begin
      fault($sformatf("%s: %s hold %b, expected %b", when, FLOPS[cut_register], stored(cut_register), expected));
    end
    access(1'b0, cut_register ? 16'h0004 : 16'h0003, 32'd0, read_data);
    if (read_data !== {28'd0, expected}) begin
      fault($sformatf("%s: %s reads %h, expected %h", when, REGISTER[cut_register], read_data, expected));
    end
  endtask

  // ONE CASE
  // The write of the new value raises its request two register-port cycles after the case starts, and the
  // reset falls offset ns from the request. A master
  // whose access met the reset either holds the write, as the interface asks, or moves on to another access
  // at the next falling edge, which takes the held registers away from the write as early as the port allows.
  localparam real REQUEST_DELAY = 2 * REG_PERIOD;
  int cases [2];
  int met [2];
  int outcome [2][FOLLOWS][3];  // old value, new value once, new value twice
  int stage_met [2][6];

  task automatic run_case(int index, real offset, real width, int follow, bit cut_register);
    logic [3:0]  old_value;
    logic [3:0]  new_value;
    logic [3:0]  other_value;
    logic [15:0] address;
    logic [31:0] old_data;
    logic [31:0] new_data;
    logic [31:0] read_data;
    logic [31:0] follow_data;
    realtime     request_time;
    realtime     take_time;
    realtime     ack_time;
    bit          hit;
    bit          moved;
    bit          acknowledged;
    int          other_clocks;
    int          stage;

    if (cut_register) begin
      old_value = {3'd0, index[0]};
      new_value = {3'd0, !index[0]};
      old_data = 32'h5a5a5a5a;
      new_data = 32'ha5a5a5a5;
      old_data[0] = old_value[0];
      new_data[0] = new_value[0];
      address = 16'h0004;
    end else begin
      old_value = 4'(index * 7 + 3);
      new_value = ~old_value;
      old_data = {28'h5a5a5a5, old_value};
      new_data = {28'ha5a5a5a, new_value};
      address = 16'h0003;
    end
    cut_write = cut_register;
    other_clocks = cut_register ? station_clocks : cut_clocks;
    other_value = stored(!cut_register);

    access(1'b1, address, old_data, read_data);
    repeat (2) @(negedge clk_reg);
    if (stored(cut_register) !== old_value) begin
      fault($sformatf("case %0d: old value %b not written, flops hold %b", index, old_value,
                      stored(cut_register)));
    end

    @(negedge clk_reg);
    take_time = -1.0;
    ack_time = -1.0;
    reset_time = -1.0;
    pulses = 0;
    pulse_time = -1.0;
    hit = 1'b0;
    moved = 1'b0;
    acknowledged = 1'b0;
    follow_data = '0;
    fork
      begin
        #(REQUEST_DELAY + offset);
        reset_time = $realtime;
        rst_reg_n = 1'b0;
        #(width);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (2) @(negedge clk_reg);
        request_time = $realtime;
        drive(1'b1, address, new_data);
        hit = !rst_reg_n;
        @(posedge clk_reg);
        take_time = $realtime;
        for (int cycle = 0; cycle < 60; cycle++) begin
          @(negedge clk_reg);
          if (!acknowledged && (reset_time >= request_time || !rst_reg_n)) begin
            hit = 1'b1;
          end
          if (reg_ack === 1'b1) begin
            acknowledged = 1'b1;
            ack_time = $realtime;
            follow_data = reg_rdata;
            break;
          end
          if (hit && !moved && follow != REPEAT) begin
            moved = 1'b1;
            if (follow == OTHER_WRITE) begin
              drive(1'b1, 16'h0002, {28'h0000000, old_value});
            end else begin
              drive(1'b0, address, 32'd0);
            end
          end
        end
        if (!acknowledged) begin
          fault($sformatf("case %0d: the access is never acknowledged", index));
        end
        release_request();
      end
    join
    repeat (8) @(negedge clk_reg);
    cases[cut_register]++;

    // The outcome the interface allows
    if (!hit) begin
      if (stored(cut_register) !== new_value || pulses != 1) begin
        fault($sformatf("case %0d: write without reset left %b after %0d pulses", index, stored(cut_register),
                        pulses));
      end
    end else begin
      met[cut_register]++;
      if (follow == REPEAT) begin
        if (stored(cut_register) !== new_value || pulses < 1 || pulses > 2) begin
          fault($sformatf("case %0d: repeated write left %b after %0d pulses", index, stored(cut_register),
                          pulses));
        end
      end else if (pulses > 1 || stored(cut_register) !== (pulses == 1 ? new_value : old_value)) begin
        fault($sformatf("case %0d: abandoned write left %b after %0d pulses (old %b, new %b)",
                        index, stored(cut_register), pulses, old_value, new_value));
      end
      if (follow == READ_BACK && moved && acknowledged && follow_data !== {28'd0, stored(cut_register)}) begin
        fault($sformatf("case %0d: the read after the reset returned %h with %b in the flops",
                        index, follow_data, stored(cut_register)));
      end
      outcome[cut_register][follow][pulses > 2 ? 2 : pulses]++;
    end
    if (reset_time < request_time) begin
      stage = 0;
    end else if (reset_time <= take_time) begin
      stage = 1;
    end else if (pulse_time < 0 || reset_time <= pulse_time - CORE_PERIOD) begin
      stage = 2;
    end else if (reset_time <= pulse_time) begin
      stage = 3;
    end else if (ack_time < 0 || reset_time <= ack_time) begin
      stage = 4;
    end else begin
      stage = 5;
    end
    stage_met[cut_register][stage]++;
    check_register(cut_register, stored(cut_register), $sformatf("case %0d after the reset", index));

`ifdef CUT_FLOP
    // The other register
    if ((cut_register ? station_clocks : cut_clocks) != other_clocks) begin
      fault($sformatf("case %0d: a %s write clocked the %s", index, REGISTER[cut_register], FLOPS[!cut_register]));
    end
    if (stored(!cut_register) !== other_value) begin
      fault($sformatf("case %0d: a %s write changed the %s from %b to %b", index, REGISTER[cut_register],
                      FLOPS[!cut_register], other_value, stored(!cut_register)));
    end
`endif
  endtask

  task automatic sweep(bit cut_register, inout int index);
    real offset;
    for (int follow = 0; follow < FOLLOWS; follow++) begin
      offset = -90.0;
      while (offset <= 300.0) begin
        run_case(index, offset, RESET_WIDTH[index % WIDTHS], follow, cut_register);
        offset += step_ns;
        index++;
      end
    end
  endtask

`ifdef CUT_FLOP
  // CORE RESET ACROSS A CUT WRITE
  // The core reset falls offset ns from the request of a write of 1, which the master holds until it is
  // acknowledged. A write acknowledged before the reset fell stays cleared. One acknowledged after it was
  // outstanding over the reset, so it must be performed after the release, whether or not the core had
  // already performed it, and reg_ack must not rise before the release.
  int core_cases = 0;
  int core_outcome [3];         // cleared, written after the release, written before and after
  int early_ack [2];            // acknowledged in the reset with the write lost, kept

  task automatic run_core_case(int index, real offset, real width);
    logic [3:0]  station_value;
    logic [3:0]  expected;
    logic [31:0] data;
    logic [31:0] read_data;
    realtime     ack_time;
    bit          acknowledged;
    bit          ack_in_reset;
    int          station_before;
    int          cut_before;

    station_value = 4'(index % 15);   // never 0xF, the core reset's value
    cut_before = cut_clocks;
    access(1'b1, 16'h0003, {28'h3c3c3c3, station_value}, read_data);
    if (cut_clocks != cut_before) begin
      fault($sformatf("core case %0d: a STATION_ENABLE write clocked the cut flop", index));
    end
    data = 32'h5a5a5a5a;
    data[0] = index[0];
    access(1'b1, 16'h0004, data, read_data);
    repeat (2) @(negedge clk_reg);
    if (enabled !== station_value || cut !== index[0]) begin
      fault($sformatf("core case %0d: station enable %b and cut %b not written", index, enabled, cut));
    end

    @(negedge clk_reg);
    cut_write = 1'b1;
    pulses = 0;
    late_pulses = 0;
    pulse_time = -1.0;
    ack_time = -1.0;
    acknowledged = 1'b0;
    ack_in_reset = 1'b0;
    station_before = station_clocks;
    fork
      begin
        #(REQUEST_DELAY + offset);
        core_reset_fall = $realtime;
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(negedge clk_reg);
        drive(1'b1, 16'h0004, 32'ha5a5a5a5);
        for (int cycle = 0; cycle < 60; cycle++) begin
          @(negedge clk_reg);
          if (reg_ack === 1'b1) begin
            acknowledged = 1'b1;
            ack_time = ack_rise;
            ack_in_reset = ack_reset_n !== 1'b1;
            break;
          end
        end
        if (!acknowledged) begin
          fault($sformatf("core case %0d: the write is never acknowledged", index));
        end
        release_request();
      end
    join
    repeat (8) @(negedge clk_reg);
    core_cases++;

    // An early acknowledge is one fault. The read-back then only has to agree with the flop.
    if (ack_in_reset) begin
      expected = {3'd0, cut};
      fault($sformatf("core case %0d: reg_ack rose %0.3f ns into the core reset, CUT %b after %0d pulses", index,
                      ack_time - core_reset_fall, cut, pulses));
      early_ack[cut === 1'b1]++;
    end else if (ack_time > core_reset_fall) begin
      expected = 4'd1;
      if (late_pulses != 1 || pulses > 2) begin
        fault($sformatf("core case %0d: outstanding write gave %0d pulses, %0d after the reset", index, pulses,
                        late_pulses));
      end
      core_outcome[pulses > 1 ? 2 : 1]++;
    end else begin
      expected = 4'd0;
      if (pulses != 1 || late_pulses != 0) begin
        fault($sformatf("core case %0d: acknowledged write gave %0d pulses, %0d after the reset", index, pulses,
                        late_pulses));
      end
      core_outcome[0]++;
    end
    if (station_clocks != station_before) begin
      fault($sformatf("core case %0d: a SEED_CUT write clocked the station enable flops", index));
    end
    core_reset_fall = -1.0;
    check_register(1'b1, expected, $sformatf("core case %0d after the reset", index));
    check_register(1'b0, 4'hf, $sformatf("core case %0d after the reset", index));
  endtask
`endif

  // SEQUENCE
  task automatic summary(bit cut_register);
    $display("  reset before the request %0d, before the take %0d, before the enable cycle %0d, in it %0d,",
             stage_met[cut_register][0], stage_met[cut_register][1], stage_met[cut_register][2],
             stage_met[cut_register][3]);
    $display("  before the acknowledge %0d, after it %0d", stage_met[cut_register][4], stage_met[cut_register][5]);
    $display("  repeated write: new once %0d, new twice %0d", outcome[cut_register][REPEAT][1],
             outcome[cut_register][REPEAT][2]);
    $display("  write then 0x0002: old %0d, new %0d", outcome[cut_register][OTHER_WRITE][0],
             outcome[cut_register][OTHER_WRITE][1]);
    $display("  write then read: old %0d, new %0d", outcome[cut_register][READ_BACK][0],
             outcome[cut_register][READ_BACK][1]);
  endtask

  initial begin
    int  index;

    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    watching = 1'b1;
    check_register(1'b0, 4'hf, "after the power-up reset");

    // Core reset cases run alone, with +core_reset, since the port acknowledges a write that the reset meets
    // on its way back and the interface says it must not.
    index = 0;
    if (!$test$plusargs("core_reset")) begin
      sweep(1'b0, index);
`ifdef CUT_FLOP
      check_register(1'b1, 4'h0, "after the STATION_ENABLE writes");
      sweep(1'b1, index);
`endif
      $display("station reset: phase %0.2f ns, %0d cases, the reset met %0d writes", phase_ns, cases[0], met[0]);
      summary(1'b0);
`ifdef CUT_FLOP
      $display("seed cut reset: %0d cases, the reset met %0d writes", cases[1], met[1]);
      summary(1'b1);
`endif
    end else begin
`ifdef CUT_FLOP
      for (real offset = -60.0; offset <= 300.0; offset += core_step_ns) begin
        run_core_case(index, offset, CORE_RESET_WIDTH[index % WIDTHS]);
        index++;
      end
      $display("core reset: phase %0.2f ns, %0d cases, cleared %0d, written after the release %0d, before and after %0d,",
               phase_ns, core_cases, core_outcome[0], core_outcome[1], core_outcome[2]);
      $display("  acknowledged in the reset %0d (write lost %0d), clocked in the reset %0d, enable moved by it %0d",
               early_ack[0] + early_ack[1], early_ack[0], held_pulses, reset_moves);
`else
      fault("core reset cases need the seed cut's cells");
`endif
    end
    if (faults != 0) begin
      $fatal(1, "station reset failed with %0d faults", faults);
    end
    $display("station reset passed");
    $finish;
  end

endmodule
