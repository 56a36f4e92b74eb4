// Resets the register port in the middle of writes to STATION_ENABLE on the respin's final netlist.
`timescale 1ns / 100fs
`include "station_cells.svh"

module station_reset_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real REG_PERIOD = 50.0;
  localparam int REPEAT = 0;        // the master repeats the write after the release
  localparam int OTHER_WRITE = 1;   // the master writes 0x0002 instead
  localparam int READ_BACK = 2;     // the master reads STATION_ENABLE instead
  localparam int FOLLOWS = 3;
  // A reset pulse must outlast the cell models' flop delay of 1 ns, or the models swallow it while the master
  // takes it for a reset of the port.
  localparam int WIDTHS = 4;
  localparam real RESET_WIDTH [WIDTHS] = '{1.5, 3.0, 41.0, 130.0};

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

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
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
  always @(gate_enable) begin
    if (watching) begin
      if ($isunknown(gate_enable)) begin
        fault("station gate enable unknown");
      end else if (clk_core !== 1'b1 || $realtime == core_rise) begin
        fault($sformatf("station gate enable moved to %b in the latch's open phase", gate_enable));
      end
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
            pulses++;
            if (pulses == 1) begin
              pulse_time = $realtime;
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

  // REGISTER PORT MASTER
  // Inputs change at the falling edge of clk_reg, as the board drives them.
  realtime reset_time = -1.0;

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

  task automatic check_enable(logic [3:0] expected, string when);
    logic [31:0] read_data;
    if (enabled !== expected) begin
      fault($sformatf("%s: station enable flops hold %b, expected %b", when, enabled, expected));
    end
    access(1'b0, 16'h0003, 32'd0, read_data);
    if (read_data !== {28'd0, expected}) begin
      fault($sformatf("%s: STATION_ENABLE reads %h, expected %h", when, read_data, expected));
    end
  endtask

  // ONE CASE
  // The write of the new value raises its request two register-port cycles after the case starts, and the
  // reset falls offset ns from the request. A master
  // whose access met the reset either holds the write, as the interface asks, or moves on to another access
  // at the next falling edge, which takes the held registers away from the write as early as the port allows.
  localparam real REQUEST_DELAY = 2 * REG_PERIOD;
  int cases = 0;
  int met = 0;
  int outcome [FOLLOWS][3];     // old value, new value once, new value twice
  int stage_met [6];

  task automatic run_case(int index, real offset, real width, int follow);
    logic [3:0]  old_value;
    logic [3:0]  new_value;
    logic [31:0] read_data;
    logic [31:0] follow_data;
    realtime     request_time;
    realtime     take_time;
    realtime     ack_time;
    bit          hit;
    bit          moved;
    bit          acknowledged;
    int          stage;

    old_value = 4'(index * 7 + 3);
    new_value = ~old_value;
    access(1'b1, 16'h0003, {28'h5a5a5a5, old_value}, read_data);
    repeat (2) @(negedge clk_reg);
    if (enabled !== old_value) begin
      fault($sformatf("case %0d: old value %b not written, flops hold %b", index, old_value, enabled));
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
        drive(1'b1, 16'h0003, {28'ha5a5a5a, new_value});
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
              drive(1'b0, 16'h0003, 32'd0);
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
    cases++;

    // The outcome the interface allows
    if (!hit) begin
      if (enabled !== new_value || pulses != 1) begin
        fault($sformatf("case %0d: write without reset left %b after %0d pulses", index, enabled, pulses));
      end
    end else begin
      met++;
      if (follow == REPEAT) begin
        if (enabled !== new_value || pulses < 1 || pulses > 2) begin
          fault($sformatf("case %0d: repeated write left %b after %0d pulses", index, enabled, pulses));
        end
      end else if (pulses > 1 || enabled !== (pulses == 1 ? new_value : old_value)) begin
        fault($sformatf("case %0d: abandoned write left %b after %0d pulses (old %b, new %b)",
                        index, enabled, pulses, old_value, new_value));
      end
      if (follow == READ_BACK && moved && acknowledged && follow_data !== {28'd0, enabled}) begin
        fault($sformatf("case %0d: the read after the reset returned %h with %b in the flops",
                        index, follow_data, enabled));
      end
      outcome[follow][pulses > 2 ? 2 : pulses]++;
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
    stage_met[stage]++;
    check_enable(enabled, $sformatf("case %0d after the reset", index));
  endtask

  // SEQUENCE
  initial begin
    real offset;
    int  index;

    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    watching = 1'b1;
    check_enable(4'hf, "after the power-up reset");

    index = 0;
    for (int follow = 0; follow < FOLLOWS; follow++) begin
      offset = -90.0;
      while (offset <= 300.0) begin
        run_case(index, offset, RESET_WIDTH[index % WIDTHS], follow);
        offset += step_ns;
        index++;
      end
    end

    $display("station reset: phase %0.2f ns, %0d cases, the reset met %0d writes", phase_ns, cases, met);
    $display("  reset before the request %0d, before the take %0d, before the enable cycle %0d, in it %0d,",
             stage_met[0], stage_met[1], stage_met[2], stage_met[3]);
    $display("  before the acknowledge %0d, after it %0d", stage_met[4], stage_met[5]);
    $display("  repeated write: new once %0d, new twice %0d", outcome[REPEAT][1], outcome[REPEAT][2]);
    $display("  write then 0x0002: old %0d, new %0d", outcome[OTHER_WRITE][0], outcome[OTHER_WRITE][1]);
    $display("  write then read: old %0d, new %0d", outcome[READ_BACK][0], outcome[READ_BACK][1]);
    if (faults != 0) begin
      $fatal(1, "station reset failed with %0d faults", faults);
    end
    $display("station reset passed");
    $finish;
  end

endmodule
