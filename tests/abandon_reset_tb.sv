// Register-port resets that abandon table and weight accesses held while the pipeline drains.
`timescale 1ns / 100fs
`ifdef NETLIST_CELLS
`include "abandon_reset_cells.svh"
`endif

module abandon_reset_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real REG_PERIOD = 50.0;
  localparam real REG_FIRST_RISE = CORE_PERIOD / 2;

  localparam int ACK_CYCLES = 60;
  localparam int TAKE_CYCLES = 20;
  localparam int QUIET_CYCLES = 4;
  localparam int SHOWN_FAULTS = 5;
  localparam real EDGE_MARGIN = 0.25;   // keeps the reset's fall off the clk_core edges
  localparam real WIDTH_SHORTEST = 1.0;
  localparam real WIDTH_LONGEST = 2.5 * REG_PERIOD;
  localparam int DIRECTED_CASES = 8;    // the velocity write and T12 read below, before the drawn cases
  localparam logic [15:0] DIRECTED_WRITE = 16'h258c;
  localparam logic [15:0] DIRECTED_READ = 16'h118c;
`ifdef NETLIST
  // The cell models' flops switch 1 ns after their clock or clear, and the port's request clears through the
  // reset synchronizer's flops first.
  localparam real FLOP_DELAY = 1.0;
  localparam real CLEAR_DELAY = 2.0;
`else
  localparam real FLOP_DELAY = 0.0;
  localparam real CLEAR_DELAY = 0.0;
`endif

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] STATION_ENABLE = 16'h0003;
  localparam logic [31:0] ID_VALUE = 32'h5054_0102;

  // ROW POOL
  // Every row and weight that a case touches is written in the set-up. The window tables share their rows
  // and the code tables theirs, so that a next access can address the abandoned one's row in another table.
  localparam int WINDOW_ROWS = 3;
  localparam logic [8:0] WINDOW_ROW [WINDOW_ROWS] = '{9'h18c, 9'h05a, 9'h1f3};
  localparam int CODE_ROWS = 4;
  localparam logic [9:0] CODE_ROW [CODE_ROWS] = '{10'h18c, 10'h05a, 10'h1f3, 10'h3a5};
  localparam int WEIGHT_PATTERNS = 4;
  localparam logic [3:0] WEIGHT_PATTERN [WEIGHT_PATTERNS] = '{4'd0, 4'd3, 4'd7, 4'd9};
  localparam int WEIGHT_NUMBERS = 3;
  localparam logic [3:0] WEIGHT_NUMBER [WEIGHT_NUMBERS] = '{4'd0, 4'd5, 4'd11};
  localparam int REGISTERS = 4;
  localparam logic [15:0] REGISTER [REGISTERS] = '{ID, CONTROL, STATUS, STATION_ENABLE};

  // ACCESS KINDS
  localparam int ABANDONED_KINDS = 4;
  localparam int TABLE_WRITE = 0;
  localparam int TABLE_READ = 1;
  localparam int WEIGHT_WRITE = 2;
  localparam int WEIGHT_READ = 3;
  localparam string ABANDONED_NAME [ABANDONED_KINDS] = '{"table write", "table read", "weight write",
                                                         "weight read"};

  localparam int NEXT_KINDS = 5;
  localparam int NEXT_TABLE_READ = 0;
  localparam int NEXT_WEIGHT_READ = 1;
  localparam int NEXT_REGISTER_READ = 2;
  localparam int NEXT_TABLE_WRITE = 3;
  localparam int NEXT_WEIGHT_WRITE = 4;
  localparam string NEXT_NAME [NEXT_KINDS] = '{"table read", "weight read", "register read", "table write",
                                               "weight write"};
  localparam int REPEAT_KIND [ABANDONED_KINDS] = '{NEXT_TABLE_WRITE, NEXT_TABLE_READ, NEXT_WEIGHT_WRITE,
                                                   NEXT_WEIGHT_READ};

  localparam int FAULT_KINDS = 11;
  localparam int EARLY_ACK = 0;
  localparam int NO_PORT_ACCESS = 1;
  localparam int READ_DATA = 2;
  localparam int ROW_VALUE = 3;
  localparam int STRAY_WRITE = 4;
  localparam int NO_ACK = 5;
  localparam int ACK_STUCK = 6;
  localparam int UNREQUESTED_ACK = 7;
  localparam int RUN_LEFT = 8;
  localparam int UNKNOWN = 9;
  localparam int UNMET = 10;
  localparam string FAULT_NAME [FAULT_KINDS] = '{"acknowledged before the core performed it",
                                                 "completed without its port access",
                                                 "read returned data not its own",
                                                 "row or weight holds a wrong value",
                                                 "write performed that no request asked for",
                                                 "never acknowledged", "reg_ack stays high",
                                                 "acknowledge with no request",
                                                 "RUN still set after the abandoned write",
                                                 "unknown value", "part of the run never met"};

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         st_bx_first = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;
  wire  [39:0]  cand_word;
  wire          cand_valid;
  wire  [8:0]   scan_out;

  // Empty crossings: every accepted one keeps BUSY high for 17 cycles and seeds nothing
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
    .st_bx_first (st_bx_first),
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

  // The macro models print every access, and the pipeline reads the window tables at every accepted crossing
`ifdef NETLIST
  defparam dut.\u_table_t12.u_sram .VERBOSE = 0;
  defparam dut.\u_table_t13.u_sram .VERBOSE = 0;
  defparam dut.\u_table_t14.u_sram .VERBOSE = 0;
  defparam dut.\u_table_t23.u_sram .VERBOSE = 0;
  defparam dut.\u_table_t24.u_sram .VERBOSE = 0;
  defparam dut.\u_code_lookup.u_momentum_table.u_sram .VERBOSE = 0;
  defparam dut.\u_code_lookup.u_velocity_table.u_sram .VERBOSE = 0;
`else
  defparam dut.u_table_t12.u_sram.VERBOSE = 0;
  defparam dut.u_table_t13.u_sram.VERBOSE = 0;
  defparam dut.u_table_t14.u_sram.VERBOSE = 0;
  defparam dut.u_table_t23.u_sram.VERBOSE = 0;
  defparam dut.u_table_t24.u_sram.VERBOSE = 0;
  defparam dut.u_code_lookup.u_momentum_table.u_sram.VERBOSE = 0;
  defparam dut.u_code_lookup.u_velocity_table.u_sram.VERBOSE = 0;
`endif

  // OBSERVED REGISTERS
`ifdef NETLIST
  wire [2:0]  access_state = `ACCESS_STATE;
  wire        request = `REQUEST_Q;
  wire        run = `RUN_Q;
  wire        busy = `BUSY;
  wire        held_write = `HELD_WRITE;
  wire [15:0] held_address = `HELD_ADDRESS;
  wire [31:0] held_data = `HELD_DATA;
  wire [31:0] core_read_data = `CORE_READ_DATA;
  wire        table_access = `TABLE_ACCESS;
  wire [6:0]  table_select_n = `TABLE_SELECT_N;
  wire        table_write_n = `TABLE_WRITE_N;
  wire [9:0]  table_row = `TABLE_ROW;
  wire [31:0] table_data = `TABLE_DATA;
  wire        weight_read = `WEIGHT_READ;
  wire [9:0]  weight_write = `WEIGHT_WRITE;
  wire [3:0]  weight_number = `WEIGHT_NUMBER;
  wire [3:0]  weight_pattern = `WEIGHT_PATTERN;
`else
  wire [2:0]  access_state = dut.u_control_page.state;
  wire        request = dut.u_config_port.request;
  wire        run = dut.u_control_page.run;
  wire        busy = dut.u_control_page.busy;
  wire        held_write = dut.u_config_port.held_write;
  wire [15:0] held_address = dut.u_config_port.held_address;
  wire [31:0] held_data = dut.u_config_port.held_data;
  wire [31:0] core_read_data = dut.u_control_page.read_data;
  wire        table_access = dut.u_control_page.table_access;
  wire [6:0]  table_select_n = dut.u_control_page.table_select_n;
  wire        table_write_n = dut.u_control_page.table_write_n;
  wire [9:0]  table_row = dut.u_control_page.table_row;
  wire [31:0] table_data = dut.u_control_page.table_data;
  wire        weight_read = dut.u_control_page.weight_read;
  wire [9:0]  weight_write = dut.u_control_page.weight_write;
  wire [3:0]  weight_number = dut.u_control_page.weight_number;
  wire [3:0]  weight_pattern = dut.u_control_page.weight_pattern;
`endif
  wire        core_done = access_state[2];
  wire        in_hold = access_state === 3'b001;

  // CLOCKS
  // Four core periods fall 0.1 ns short of a clk_reg period, so the phase between the clocks walks through the
  // core cycle as the run goes on.
  realtime core_rise = -1.0;
  realtime reg_rise = -1.0;
  real     phase_ns = 0.0;
  longint  core_cycle = 0;

  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    core_rise = $realtime;
    core_cycle++;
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

  // CROSSING STREAM
  // A cycle A every stream_period cycles, with the phase that stream_parity sets, while stream_on is high.
  // Station inputs change at the falling edge of clk_core.
  bit stream_on = 1'b0;
  int stream_period = 2;
  int stream_parity = 0;

  always @(negedge clk_core) begin
    st_bx_first = stream_on && (core_cycle % stream_period) == stream_parity;
  end

  // RUN SETTINGS
  string revision = "base";
  int    case_count = 400;
  int    seed = 1;
  int    draw_seed;
  bit    watching = 1'b0;
  int    software_wait_ns = 0;   // before the first request after the reset of the held access
  bit    repeat_first = 1'b0;

  function automatic int draw_below(int limit);
    return int'($unsigned($random(draw_seed)) % limit);
  endfunction

  function automatic real draw_between(real low, real high);
    return low + (high - low) * draw_below(100000) / 100000.0;
  endfunction

  // FAULTS
  int    faults = 0;
  int    fault_count [FAULT_KINDS];
  string case_label = "set-up";

  task automatic fault(int kind, string message);
    faults++;
    fault_count[kind]++;
    if (fault_count[kind] <= SHOWN_FAULTS) begin
      $error("at %0.3f ns, %s: %s: %s", $realtime, case_label, FAULT_NAME[kind], message);
    end
  endtask

  // MEMORY MODEL
  // A row that an abandoned write addressed may hold its old value or the abandoned one until it is read back.
  logic [31:0] model [logic [15:0]];
  logic [31:0] pending [logic [15:0]];

  function automatic bit is_memory(logic [15:0] address);
    return address[15:8] == 8'h01 || address[15:12] == 4'h1 || address[15:11] == 5'b00100;
  endfunction

  function automatic logic [31:0] stored(logic [15:0] address, logic [31:0] data);
    if (address[15:8] == 8'h01) begin
      return {{20{data[11]}}, data[11:0]};
    end else if (address[15:12] == 4'h1) begin
      return data;
    end
    return {24'd0, data[7:0]};
  endfunction

  function automatic logic [15:0] window_address(int table_index, logic [8:0] row);
    return 16'h1000 + 16'(table_index) * 16'h0200 + 16'(row);
  endfunction

  function automatic logic [15:0] code_address(int table_index, logic [9:0] row);
    return 16'h2000 + 16'(table_index) * 16'h0400 + 16'(row);
  endfunction

  function automatic logic [15:0] weight_address(logic [3:0] pattern, logic [3:0] number);
    return 16'h0100 + 16'(pattern) * 16'h0010 + 16'(number);
  endfunction

  function automatic string place(logic [15:0] address);
    if (address < 16'h0010) begin
      return address == ID ? "ID" : address == CONTROL ? "CONTROL" : address == STATUS ? "STATUS" :
             address == STATION_ENABLE ? "STATION_ENABLE" : $sformatf("register %h", address);
    end else if (address[15:8] == 8'h01) begin
      return $sformatf("weight %0d of pattern %0d (%h)", address[3:0], address[7:4], address);
    end else if (address[15:12] == 4'h1) begin
      return $sformatf("T%s row %0d (%h)", address[11:9] == 0 ? "12" : address[11:9] == 1 ? "13" :
                       address[11:9] == 2 ? "14" : address[11:9] == 3 ? "23" : "24", address[8:0], address);
    end
    return $sformatf("%s row %0d (%h)", address[10] ? "velocity" : "momentum", address[9:0], address);
  endfunction

  // Write data whose stored value is new to the row and not zero, so that any write to it shows
  function automatic logic [31:0] fresh_data(logic [15:0] address);
    logic [31:0] data;
    for (int attempt = 0; attempt < 64; attempt++) begin
      data = $random(draw_seed);
      if (stored(address, data) != 0 && !(model.exists(address) && stored(address, data) == model[address])) begin
        break;
      end
    end
    return data;
  endfunction

  function automatic bit read_allowed(logic [15:0] address, logic [31:0] value);
    case (address)
      ID: return value === ID_VALUE;
      CONTROL: return value === 32'd0;
      STATUS: return value === 32'd0 || value === 32'd2;   // BUSY may still be high, RUN is clear
      STATION_ENABLE: return value === (revision == "base" ? 32'd0 : 32'hf);
      default: begin
        if (!model.exists(address)) begin
          return 1'b0;
        end
        return value === model[address] || (pending.exists(address) && value === pending[address]);
      end
    endcase
  endfunction

  // PORT ACCESSES
  // Every clk_core edge at which the port controls are active, decoded to the address it reaches
  typedef struct {
    realtime     time_ns;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } port_access_t;

  // Every entry of the access state into DONE, with the held registers then
  typedef struct {
    realtime     time_ns;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
  } completion_t;

  port_access_t port_accesses [$];
  completion_t  completions [$];
  port_access_t requested_writes [$];   // writes that the master raised in this case

  task automatic check_write(port_access_t entry);
    foreach (requested_writes[index]) begin
      if (requested_writes[index].address == entry.address &&
          stored(entry.address, requested_writes[index].data) == stored(entry.address, entry.data)) begin
        return;
      end
    end
    fault(STRAY_WRITE, $sformatf("%h written to %s at %0.3f ns", stored(entry.address, entry.data),
                                 place(entry.address), entry.time_ns));
  endtask

  task automatic record_access(bit write, logic [15:0] address, logic [31:0] data);
    port_access_t entry;
    entry.time_ns = core_rise;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    port_accesses.push_back(entry);
    if (write) begin
      check_write(entry);
    end
  endtask

  // Sampled after the flops of the edge have switched. A table or weight that two enables select at once
  // counts once for each.
  always @(posedge clk_core) begin
    #(FLOP_DELAY + 0.1);
    if (watching) begin
      if ($isunknown({table_access, weight_read, weight_write})) begin
        fault(UNKNOWN, $sformatf("port controls %b %b %b", table_access, weight_read, weight_write));
      end
      if (table_access === 1'b1) begin
        for (int table_index = 0; table_index < 7; table_index++) begin
          if (table_select_n[table_index] === 1'b0) begin
            record_access(!table_write_n, table_index < 5 ? window_address(table_index, table_row[8:0]) :
                          code_address(table_index - 5, table_row), table_data);
          end
        end
      end
      if (weight_read === 1'b1) begin
        record_access(1'b0, weight_address(weight_pattern, weight_number), 32'd0);
      end
      for (int pattern = 0; pattern < 10; pattern++) begin
        if (weight_write[pattern] === 1'b1) begin
          record_access(1'b1, weight_address(4'(pattern), weight_number), {20'd0, table_data[11:0]});
        end
      end
    end
  end

  always @(posedge core_done) begin
    completion_t entry;
    entry.time_ns = core_rise;
    entry.write = held_write;
    entry.address = held_address;
    entry.data = held_data;
    #0.5;
    if (watching && core_done === 1'b1) begin
      entry.read_data = core_read_data;
      if ($isunknown({entry.write, entry.address})) begin
        fault(UNKNOWN, $sformatf("held registers %b %h at a completion", entry.write, entry.address));
      end
      completions.push_back(entry);
    end
  end

  // OPEN REQUEST
  bit          open_access = 1'b0;
  bit          open_acked;
  bit          open_write;
  logic [15:0] open_address;
  logic [31:0] open_data;
  logic [31:0] open_read_data;
  realtime     open_raise;
  realtime     open_take;
  realtime     open_ack;

  always @(posedge request) begin
    if (open_access && reg_req === 1'b1) begin
      open_take = reg_rise;
    end
  end

  always @(reg_ack, request) begin
    if (watching && $isunknown({reg_ack, request})) begin
      fault(UNKNOWN, $sformatf("reg_ack %b, request %b", reg_ack, request));
    end
  end

  // ACKNOWLEDGE CHECK
  // An acknowledge needs a completion with the request's own held values after its take, and for a table or
  // weight access the port controls of that access between the take and the completion.
  int acknowledges = 0;
  int early_acks = 0;

  task automatic check_acknowledge(realtime ack_time);
    logic [31:0] read_data;
    completion_t chosen;
    bit          completed;
    bit          accessed;

    #0.5;
    read_data = reg_rdata;
    if (!open_access || open_acked || reg_req !== 1'b1) begin
      fault(UNREQUESTED_ACK, $sformatf("reg_ack rose at %0.3f ns", ack_time));
      return;
    end
    open_acked = 1'b1;
    open_ack = ack_time;
    open_read_data = read_data;
    acknowledges++;

    completed = 1'b0;
    foreach (completions[index]) begin
      if (completions[index].time_ns > open_take && completions[index].time_ns <= ack_time &&
          completions[index].write == open_write && completions[index].address == open_address &&
          (!open_write || completions[index].data == open_data)) begin
        chosen = completions[index];
        completed = 1'b1;
      end
    end
    if (open_take < 0 || !completed) begin
      early_acks++;
      fault(EARLY_ACK, $sformatf("%s of %s acknowledged %0d clk_reg edges after the request, %s",
                                 open_write ? "write" : "read", place(open_address),
                                 int'($ceil((ack_time - open_raise) / REG_PERIOD)),
                                 open_take < 0 ? "never taken" :
                                 $sformatf("taken at %0.3f ns, no completion of it since", open_take)));
    end else if (is_memory(open_address)) begin
      accessed = 1'b0;
      foreach (port_accesses[index]) begin
        if (port_accesses[index].time_ns > open_take && port_accesses[index].time_ns < chosen.time_ns &&
            port_accesses[index].write == open_write && port_accesses[index].address == open_address &&
            (!open_write || stored(open_address, port_accesses[index].data) == stored(open_address, open_data))) begin
          accessed = 1'b1;
        end
      end
      if (!accessed) begin
        early_acks++;
        fault(NO_PORT_ACCESS, $sformatf("%s of %s taken at %0.3f ns, completed at %0.3f ns",
                                        open_write ? "write" : "read", place(open_address), open_take,
                                        chosen.time_ns));
      end
    end

    if (open_write) begin
      if (read_data !== 32'd0) begin
        fault(READ_DATA, $sformatf("write of %s returned %h", place(open_address), read_data));
      end
      if (is_memory(open_address)) begin
        model[open_address] = stored(open_address, open_data);
        pending.delete(open_address);
      end
    end else if (!read_allowed(open_address, read_data)) begin
      fault(READ_DATA, $sformatf("read of %s returned %h, %h expected%s%s", place(open_address), read_data,
                                 model.exists(open_address) ? model[open_address] : 32'hx,
                                 pending.exists(open_address) ? $sformatf(" or %h", pending[open_address]) : "",
                                 completed ? $sformatf(", the core read %h", chosen.read_data) : ""));
    end
  endtask

  always @(posedge reg_ack) begin
    if (watching) begin
      check_acknowledge(reg_rise);
    end
  end

  // REGISTER PORT MASTER
  // Inputs change at the falling edge of clk_reg. A request is held until reg_ack rises, unless a port reset
  // abandons it.
  task automatic raise(bit write, logic [15:0] address, logic [31:0] data);
    port_access_t entry;
    open_write = write;
    open_address = address;
    open_data = data;
    open_raise = $realtime;
    open_take = -1.0;
    open_ack = -1.0;
    open_acked = 1'b0;
    open_access = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (write && is_memory(address)) begin
      entry.time_ns = $realtime;
      entry.write = 1'b1;
      entry.address = address;
      entry.data = data;
      requested_writes.push_back(entry);
    end
  endtask

  task automatic complete(output bit acked, output logic [31:0] read_data);
    for (int cycle = 0; cycle < ACK_CYCLES && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    acked = open_acked;
    read_data = open_read_data;
    if (!acked) begin
      fault(NO_ACK, $sformatf("%s of %s raised at %0.3f ns%s", open_write ? "write" : "read", place(open_address),
                              open_raise, open_take < 0 ? ", never taken" : ""));
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b0) begin
      fault(ACK_STUCK, $sformatf("after the %s of %s", open_write ? "write" : "read", place(open_address)));
    end
    open_access = 1'b0;
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit acked;
    @(negedge clk_reg);
    raise(write, address, data);
    complete(acked, read_data);
  endtask

  task automatic write_row(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    access(1'b1, address, data, read_data);
  endtask

  // Waits for the take of the open request and returns its edge
  task automatic await_take(output realtime take_time);
    take_time = -1.0;
    fork
      begin
        @(posedge request);
        take_time = reg_rise;
      end
      begin
        repeat (TAKE_CYCLES) @(posedge clk_reg);
      end
    join_any
    disable fork;
  endtask

  // PORT RESET
  // The pulse falls offset ns after the first clk_core edge that sees the take, and clears the request before
  // the second edge. A short pulse ends before the next clk_reg edge, a long one up to WIDTH_LONGEST later, off
  // the clk_reg edges.
  real case_offsets [2];
  real case_widths [2];
  real case_falls [2];

  task automatic port_reset(int pulse, realtime take_time, bit long_pulse);
    realtime fall;
    real     room;
    real     width;
    real     release_at;

    fall = take_time;
    while (fall <= take_time + FLOP_DELAY) begin
      @(posedge clk_core);
      fall = core_rise;
    end
    fall += case_offsets[pulse];
    case_falls[pulse] = fall;
    room = take_time + REG_PERIOD - fall - 0.5;
    if (long_pulse) begin
      width = draw_between(room + 1.0, WIDTH_LONGEST);
      release_at = fall + width - take_time;
      if ($abs(release_at - REG_PERIOD * $floor(release_at / REG_PERIOD + 0.5)) < 0.5) begin
        width += 1.0;
      end
    end else begin
      width = draw_between(WIDTH_SHORTEST, room);
    end
    case_widths[pulse] = width;
    #(fall - $realtime);
    rst_reg_n = 1'b0;
    #(width);
    rst_reg_n = 1'b1;
  endtask

  // A request abandoned at the next falling edge: after gap edges with reg_req low, and no earlier than wait_ns
  // after the reset of this pulse fell, the master raises the next one. With neither it changes the request under
  // reg_req held high.
  task automatic move_on(int pulse, int gap, real wait_ns, bit write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_reg);
    open_access = 1'b0;
    if (gap > 0 || $realtime < case_falls[pulse] + wait_ns) begin
      reg_req = 1'b0;
      repeat (gap) @(negedge clk_reg);
      while ($realtime < case_falls[pulse] + wait_ns) begin
        @(negedge clk_reg);
      end
    end
    raise(write, address, data);
  endtask

  // ONE CASE
  int cases = 0;
  int abandoned_cases [ABANDONED_KINDS];
  int held_busy_cases [ABANDONED_KINDS];
  int next_cases [NEXT_KINDS];
  int next_same_row = 0;
  int long_pulses = 0;
  int abandoned_performed = 0;
  int abandoned_late = 0;
  int abandoned_written = 0;
  int abandoned_old = 0;
  int abandoned_completed = 0;
  real latest_completion = 0.0;
  int rows_swept = 0;

  // The abandoned access in HOLD with BUSY high, seen at a falling edge of clk_core
  bit          watch_hold = 1'b0;
  logic [15:0] watch_address;
  bit          held_busy;

  always @(negedge clk_core) begin
    if (watch_hold && in_hold && busy === 1'b1 && held_address === watch_address) begin
      held_busy = 1'b1;
    end
  end

  function automatic logic [15:0] pick_memory(bit weight, logic [15:0] avoid);
    logic [15:0] address;
    do begin
      if (weight) begin
        address = weight_address(WEIGHT_PATTERN[draw_below(WEIGHT_PATTERNS)],
                                 WEIGHT_NUMBER[draw_below(WEIGHT_NUMBERS)]);
      end else if (draw_below(8) < 5) begin
        address = window_address(draw_below(5), WINDOW_ROW[draw_below(WINDOW_ROWS)]);
      end else begin
        address = code_address(draw_below(2), CODE_ROW[draw_below(CODE_ROWS)]);
      end
    end while (address == avoid);
    return address;
  endfunction

  // The same row bits as the abandoned access, in another table or pattern
  function automatic logic [15:0] pick_same_row(bit weight, logic [15:0] abandoned);
    if (weight) begin
      logic [3:0] pattern;
      do begin
        pattern = WEIGHT_PATTERN[draw_below(WEIGHT_PATTERNS)];
      end while (pattern == abandoned[7:4]);
      return weight_address(pattern, abandoned[3:0]);
    end
    if (abandoned[15:12] == 4'h1) begin
      int table_index;
      do begin
        table_index = draw_below(5);
      end while (table_index == abandoned[11:9]);
      return draw_below(3) == 0 && abandoned[8:0] inside {CODE_ROW} ? code_address(draw_below(2), abandoned[8:0]) :
             window_address(table_index, abandoned[8:0]);
    end
    if (draw_below(2) == 0 && abandoned[9] == 1'b0) begin
      return window_address(draw_below(5), abandoned[8:0]);
    end
    return code_address(!abandoned[10], abandoned[9:0]);
  endfunction

  task automatic run_case(int index);
    int          abandoned_kind;
    int          next_kind;
    bit          abandoned_write;
    bit          next_write;
    logic [15:0] abandoned_address;
    logic [15:0] next_address;
    logic [31:0] abandoned_data;
    logic [31:0] next_data;
    logic [31:0] read_data;
    logic [31:0] old_value;
    bit          long_pulse [2];
    int          gaps [2];
    int          settle_cycles;
    bit          stream_stops;
    int          stop_cycles;
    bit          same_row;
    bit          acked;
    realtime     first_take;
    realtime     abandoned_take;
    realtime     next_take;
    realtime     performed;
    int          performances;

    // Draws
    abandoned_kind = draw_below(ABANDONED_KINDS);
    next_kind = draw_below(NEXT_KINDS);
    abandoned_write = abandoned_kind inside {TABLE_WRITE, WEIGHT_WRITE};
    next_write = next_kind inside {NEXT_TABLE_WRITE, NEXT_WEIGHT_WRITE};
    abandoned_address = pick_memory(abandoned_kind inside {WEIGHT_WRITE, WEIGHT_READ}, 16'hffff);
    same_row = 1'b0;
    case (next_kind)
      NEXT_REGISTER_READ: next_address = REGISTER[draw_below(REGISTERS)];
      default: begin
        bit weight;
        weight = next_kind inside {NEXT_WEIGHT_READ, NEXT_WEIGHT_WRITE};
        if (draw_below(2) == 0 && weight == (abandoned_address[15:8] == 8'h01)) begin
          next_address = pick_same_row(weight, abandoned_address);
          same_row = 1'b1;
        end else begin
          next_address = pick_memory(weight, abandoned_address);
        end
      end
    endcase
    abandoned_data = abandoned_write ? fresh_data(abandoned_address) : 32'd0;
    next_data = next_write ? fresh_data(next_address) : 32'd0;
    for (int pulse = 0; pulse < 2; pulse++) begin
      case_offsets[pulse] = draw_between(EDGE_MARGIN, CORE_PERIOD - EDGE_MARGIN - CLEAR_DELAY);
      long_pulse[pulse] = draw_below(6) == 0;
      gaps[pulse] = draw_below(8) == 0 ? 3 : draw_below(3);
    end
    stream_period = draw_below(4) == 0 ? 3 : 2;
    stream_parity = draw_below(stream_period);
    settle_cycles = 1 + draw_below(3);
    stream_stops = draw_below(3) == 0;
    stop_cycles = -6 + draw_below(10);   // clk_core cycles from the take of the CONTROL write

    // Directed cases: crossings every second cycle on either phase, short pulses
    if (index < DIRECTED_CASES) begin
      abandoned_kind = TABLE_WRITE;
      abandoned_write = 1'b1;
      abandoned_address = DIRECTED_WRITE;
      abandoned_data = fresh_data(DIRECTED_WRITE);
      next_kind = NEXT_TABLE_READ;
      next_write = 1'b0;
      next_address = DIRECTED_READ;
      next_data = 32'd0;
      same_row = 1'b1;
      long_pulse = '{1'b0, 1'b0};
      gaps = '{index % 3, 0};
      stream_period = 2;
      stream_parity = index % 2;
      stream_stops = 1'b0;
    end

    // The abandoned access itself as the next one
    if (repeat_first) begin
      next_kind = REPEAT_KIND[abandoned_kind];
      next_write = abandoned_write;
      next_address = abandoned_address;
      next_data = abandoned_data;
      same_row = 1'b0;
    end
    old_value = model[abandoned_address];
    case_label = $sformatf("case %0d (%s of %s, then %s of %s)", index, ABANDONED_NAME[abandoned_kind],
                           place(abandoned_address), NEXT_NAME[next_kind], place(next_address));

    requested_writes.delete();
    port_accesses.delete();
    completions.delete();

    // Run with crossings, so that BUSY is high
    stream_on = 1'b1;
    write_row(CONTROL, 32'd1);
    repeat (settle_cycles) @(negedge clk_reg);

    // CONTROL = 0, abandoned by the first reset after the core has seen it
    if (stream_stops) begin
      fork
        begin
          // The port is idle, so the take comes at the clk_reg edge after the raise
          #(REG_PERIOD + REG_PERIOD / 2 + stop_cycles * CORE_PERIOD);
          stream_on = 1'b0;
        end
      join_none
    end
    @(negedge clk_reg);
    raise(1'b1, CONTROL, 32'd0);
    await_take(first_take);
    if (first_take < 0) begin
      complete(acked, read_data);
      wait fork;
      return;
    end
    fork
      port_reset(0, first_take, long_pulse[0]);
    join_none
    move_on(0, gaps[0], 0.0, abandoned_write, abandoned_address, abandoned_data);
    if (abandoned_write) begin
      pending[abandoned_address] = stored(abandoned_address, abandoned_data);
    end

    // Table or weight access, abandoned by the second reset
    await_take(abandoned_take);
    if (abandoned_take < 0) begin
      complete(acked, read_data);
      wait fork;
      return;
    end
    if (run !== 1'b0) begin
      fault(RUN_LEFT, $sformatf("RUN %b at the take of the abandoned access", run));
    end
    held_busy = 1'b0;
    watch_address = abandoned_address;
    watch_hold = 1'b1;
    fork
      port_reset(1, abandoned_take, long_pulse[1]);
    join_none
    move_on(1, gaps[1], software_wait_ns, next_write, next_address, next_data);

    // Next access, checked at its acknowledge
    complete(acked, read_data);
    watch_hold = 1'b0;
    next_take = open_take;
    wait fork;
    repeat (QUIET_CYCLES) @(negedge clk_reg);

    // The abandoned access, performed or not. A repeat made at once is performed as well, so there the first
    // performance after the next take is the abandoned one's only when another follows.
    performed = -1.0;
    performances = 0;
    foreach (port_accesses[entry]) begin
      if (port_accesses[entry].time_ns > abandoned_take && port_accesses[entry].time_ns < $realtime &&
          port_accesses[entry].address == abandoned_address &&
          port_accesses[entry].write == abandoned_write) begin
        if (performances == 0) begin
          performed = port_accesses[entry].time_ns;
        end
        performances++;
      end
    end
    if (performances > 0 && (!repeat_first || performances > 1 || performed < next_take)) begin
      abandoned_performed++;
      if (next_take >= 0 && performed > next_take) begin
        abandoned_late++;
      end
      foreach (completions[entry]) begin
        if (completions[entry].time_ns > performed && completions[entry].time_ns <= performed + 3 * CORE_PERIOD &&
            completions[entry].address == abandoned_address && completions[entry].write == abandoned_write) begin
          if (completions[entry].time_ns > case_falls[1]) begin
            abandoned_completed++;
            if (completions[entry].time_ns - case_falls[1] > latest_completion) begin
              latest_completion = completions[entry].time_ns - case_falls[1];
            end
          end
          break;
        end
      end
    end

    // Read back and repeat
    if (abandoned_write) begin
      access(1'b0, abandoned_address, 32'd0, read_data);
      if (pending.exists(abandoned_address) && read_data === pending[abandoned_address]) begin
        abandoned_written++;
        model[abandoned_address] = read_data;
      end else if (read_data === old_value) begin
        abandoned_old++;
      end
      pending.delete(abandoned_address);
    end
    access(abandoned_write, abandoned_address, abandoned_data, read_data);
    access(1'b1, CONTROL, 32'd0, read_data);
    repeat (QUIET_CYCLES) @(negedge clk_reg);

    cases++;
    abandoned_cases[abandoned_kind]++;
    next_cases[next_kind]++;
    if (held_busy) begin
      held_busy_cases[abandoned_kind]++;
    end
    if (same_row) begin
      next_same_row++;
    end
    long_pulses += long_pulse[0] + long_pulse[1];
    $display("case %0d: %s of %h, then %s of %h, resets %0.2f+%0.1f and %0.2f+%0.1f ns, gaps %0d %0d, %s%s",
             index, ABANDONED_NAME[abandoned_kind], abandoned_address, NEXT_NAME[next_kind], next_address,
             case_offsets[0], case_widths[0], case_offsets[1], case_widths[1], gaps[0], gaps[1],
             $sformatf("crossings %0d of %0d%s", stream_parity, stream_period,
                       stream_stops ? $sformatf(" stopped at %0d", stop_cycles) : ""),
             held_busy ? ", held while BUSY" : "");
  endtask

  // SEQUENCE
  initial begin
    realtime     started;
    logic [15:0] rows [$];
    string       options;

    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("cases=%d", case_count));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("software_wait_ns=%d", software_wait_ns));
    repeat_first = $test$plusargs("repeat_first");
    draw_seed = seed;
    if (!(revision inside {"base", "respin", "stepping3", "stepping4"})) begin
      $fatal(1, "unknown revision %s", revision);
    end

    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    watching = 1'b1;

    // Known rows and weights
    for (int table_index = 0; table_index < 5; table_index++) begin
      foreach (WINDOW_ROW[row]) begin
        rows.push_back(window_address(table_index, WINDOW_ROW[row]));
      end
    end
    for (int table_index = 0; table_index < 2; table_index++) begin
      foreach (CODE_ROW[row]) begin
        rows.push_back(code_address(table_index, CODE_ROW[row]));
      end
    end
    foreach (WEIGHT_PATTERN[pattern]) begin
      foreach (WEIGHT_NUMBER[number]) begin
        rows.push_back(weight_address(WEIGHT_PATTERN[pattern], WEIGHT_NUMBER[number]));
      end
    end
    foreach (rows[entry]) begin
      logic [31:0] data;
      data = fresh_data(rows[entry]);
      write_row(rows[entry], data);
    end

    started = $realtime;
    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end

    // Every row and weight read back once more
    case_label = "final read-back";
    foreach (rows[entry]) begin
      logic [31:0] value;
      access(1'b0, rows[entry], 32'd0, value);
      rows_swept++;
      if (value !== model[rows[entry]]) begin
        fault($isunknown(value) ? UNKNOWN : ROW_VALUE, $sformatf("%s holds %h, %h expected", place(rows[entry]),
                                                                 value, model[rows[entry]]));
      end
    end

`ifdef NETLIST
    $display("abandon reset: %s netlist, phase %0.2f ns, seed %0d, %0d cases, %0.1f us simulated", revision,
`else
    $display("abandon reset: %s RTL, phase %0.2f ns, seed %0d, %0d cases, %0.1f us simulated", revision,
`endif
             phase_ns, seed, cases, ($realtime - started) / 1000.0);
    for (int kind = 0; kind < ABANDONED_KINDS; kind++) begin
      $display("  cases of the abandoned %s: %0d, held while BUSY %0d", ABANDONED_NAME[kind], abandoned_cases[kind],
               held_busy_cases[kind]);
    end
    for (int kind = 0; kind < NEXT_KINDS; kind++) begin
      $display("  next access a %s: %0d", NEXT_NAME[kind], next_cases[kind]);
    end
    $display("  next access at the abandoned row in another table or pattern %0d, long reset pulses %0d",
             next_same_row, long_pulses);
    $display("  abandoned accesses performed %0d, after the next request was taken %0d", abandoned_performed,
             abandoned_late);
    $display("  abandoned writes found written %0d, left old %0d", abandoned_written, abandoned_old);
    $display("  abandoned accesses completed after their reset fell %0d, the latest %0.1f ns after the fall",
             abandoned_completed, latest_completion);
    $display("  acknowledges %0d, before their access was performed %0d, rows read back at the end %0d",
             acknowledges, early_acks, rows_swept);
    if (software_wait_ns != 0) begin
      options = $sformatf(" +software_wait_ns=%0d", software_wait_ns);
    end
    if (repeat_first) begin
      options = {options, " +repeat_first"};
    end
    $display("  options in force:%s", options == "" ? " none" : options);

    case_label = "end of run";
    for (int kind = 0; kind < ABANDONED_KINDS; kind++) begin
      if (held_busy_cases[kind] == 0) begin
        fault(UNMET, $sformatf("no abandoned %s held while BUSY", ABANDONED_NAME[kind]));
      end
    end
    for (int kind = 0; kind < NEXT_KINDS; kind++) begin
      if (next_cases[kind] == 0 && !(repeat_first && kind == NEXT_REGISTER_READ)) begin
        fault(UNMET, $sformatf("no next %s", NEXT_NAME[kind]));
      end
    end
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      if (fault_count[kind] != 0) begin
        $display("  fault %s: %0d", FAULT_NAME[kind], fault_count[kind]);
      end
    end
    if (faults != 0) begin
      $fatal(1, "abandon reset failed with %0d faults", faults);
    end
    $display("abandon reset passed");
    $finish;
  end

endmodule
