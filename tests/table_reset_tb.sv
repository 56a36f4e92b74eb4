// Core resets at the edges that start and issue table and weight writes, with the port registers split.
`timescale 1ns / 100fs
`ifdef NETLIST_CELLS
`include "table_reset_cells.svh"
`endif

module table_reset_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real REG_PERIOD = 50.0;
  localparam real REG_FIRST_RISE = CORE_PERIOD / 2;

  localparam int ACK_CYCLES = 60;
  localparam int EDGE_CYCLES = 40;   // clk_core cycles from the request to the target edge at most
  localparam real WIDTH_SHORTEST = 1.5 * CORE_PERIOD;
  localparam real WIDTH_LONGEST = 4.0 * REG_PERIOD;
  localparam int SHOWN_FAULTS = 5;

  localparam int KINDS = 3;
  localparam int WINDOW = 0;
  localparam int CODE = 1;
  localparam int WEIGHT = 2;
  localparam string KIND_NAME [KINDS] = '{"window table", "code table", "weight file"};
  localparam int ROW_BITS [KINDS] = '{9, 10, 4};   // bits of table_row or weight_number that the memory uses
  localparam int TABLES [KINDS] = '{5, 2, 10};       // tables, or patterns of the weight file

  localparam int EDGES = 3;
  localparam int START_EDGE = 0;
  localparam int ISSUE_EDGE = 1;
  localparam int AFTER_ISSUE = 2;
  localparam string EDGE_NAME [EDGES] = '{"start edge", "issue edge", "edge after the issue"};

  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] HOLD = 3'b001;
  localparam logic [2:0] ACCESS = 3'b010;

  localparam int FAULT_KINDS = 9;
  localparam int OTHER_ROW = 0;
  localparam int ADDRESSED_ROW = 1;
  localparam int READ_DATA = 2;
  localparam int NO_ACK = 3;
  localparam int ACK_STUCK = 4;
  localparam int MISSED_EDGE = 5;
  localparam int FORCED_EDGE = 6;
  localparam int UNKNOWN = 7;
  localparam int UNMET = 8;
  localparam string FAULT_NAME [FAULT_KINDS] = '{"row other than the addressed one changed",
                                                 "addressed row holds a wrong value",
                                                 "read returned a wrong value", "never acknowledged",
                                                 "reg_ack stays high", "target edge never came",
                                                 "forced value not taken", "unknown value",
                                                 "part of the run never met"};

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
  wire [2:0]  access_state = `ACCESS_STATE;
  wire        core_request = `CORE_REQUEST;
`else
  wire        core_reset_n = dut.u_core_reset.reset_n;
  wire [2:0]  access_state = dut.u_control_page.state;
  wire        core_request = dut.core_request;
`endif

  // CLOCKS
  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
  end

  initial begin
    #(REG_FIRST_RISE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // RUN SETTINGS
  string revision = "base";
  int    case_count = 3000;
  int    seed = 1;
  int    draw_seed;
  int    split_seed;   // splits draw apart, so that RTL and netlist runs of a seed meet the same cases

  function automatic int draw_below(int limit);
    return int'($unsigned($random(draw_seed)) % limit);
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
  // The value that a read must return, for every row and weight that the run has written
  logic [31:0] model [logic [15:0]];

  function automatic logic [31:0] stored(logic [15:0] address, logic [31:0] data);
    if (address[15:8] == 8'h01) begin
      return {{20{data[11]}}, data[11:0]};
    end else if (address[15:12] == 4'h1) begin
      return data;
    end
    return {24'd0, data[7:0]};
  endfunction

  function automatic logic [15:0] memory_address(int kind, int table_index, int row);
    case (kind)
      WINDOW: return 16'h1000 + 16'(table_index) * 16'h0200 + 16'(row);
      CODE: return 16'h2000 + 16'(table_index) * 16'h0400 + 16'(row);
      default: return 16'h0100 + 16'(table_index) * 16'h0010 + 16'(row);
    endcase
  endfunction

  function automatic string place(logic [15:0] address);
    if (address[15:8] == 8'h01) begin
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

  // REGISTER PORT MASTER
  // Inputs change at the falling edge of clk_reg, and the request is held until reg_ack rises
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output bit acked,
                        output logic [31:0] read_data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < ACK_CYCLES && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    acked = reg_ack === 1'b1;
    read_data = reg_rdata;
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 20 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b0) begin
      fault(ACK_STUCK, $sformatf("after the %s of %h", write ? "write" : "read", address));
    end
  endtask

  task automatic write_row(logic [15:0] address, logic [31:0] data);
    bit          acked;
    logic [31:0] read_data;
    access(1'b1, address, data, acked, read_data);
    if (!acked) begin
      fault(NO_ACK, $sformatf("write of %s", place(address)));
    end
    model[address] = stored(address, data);
  endtask

  task automatic read_row(logic [15:0] address, output logic [31:0] value);
    bit acked;
    access(1'b0, address, 32'd0, acked, value);
    if (!acked) begin
      fault(NO_ACK, $sformatf("read of %s", place(address)));
      value = 'x;
    end
  endtask

  // SPLIT REGISTERS
  // Each register without reset whose inputs move with the reset takes, at the edge where the reset lands,
  // either the value it loads without the reset or the one it loads with it, bit by bit.
`ifdef NETLIST
  localparam int SPLIT_BITS = `LOOSE_FLOPS;
  localparam string LOOSE_NAME [SPLIT_BITS] = `LOOSE_NAMES;
  localparam int LOOSE_GROUP [SPLIT_BITS] = `LOOSE_GROUPS;
  localparam real SETTLE_NS = 3.0;   // the cell models' flops switch 1 ns after an edge or a clear, two in a row
  localparam real FORCE_LEAD = 0.05;
  localparam real FORCE_HOLD = 0.2;
  localparam real CHECK_AFTER = 2.0;

  logic [SPLIT_BITS-1:0] loose_value;
  logic [SPLIT_BITS-1:0] loose_pick;

  task automatic force_loose();
    `LOOSE_FORCE(loose_value, loose_pick)
  endtask

  task automatic release_loose();
    `LOOSE_RELEASE(loose_pick)
  endtask

  function automatic string split_name(int bit_index);
    return LOOSE_NAME[bit_index];
  endfunction
`else
  typedef struct packed {
    logic        table_access;
    logic [6:0]  table_select_n;
    logic        table_write_n;
    logic        weight_read;
    logic [9:0]  weight_write;
    logic [9:0]  table_row;
    logic [31:0] table_data;
    logic [3:0]  weight_number;
    logic [3:0]  weight_pattern;
  } port_registers_t;

  localparam int SPLIT_BITS = $bits(port_registers_t);
  localparam real SNAPSHOT_LEAD = 0.05;
  localparam real ASSERT_DELAY = 0.05;

  port_registers_t port_mixed;

  function automatic port_registers_t port_registers();
    return {dut.u_control_page.table_access, dut.u_control_page.table_select_n, dut.u_control_page.table_write_n,
            dut.u_control_page.weight_read, dut.u_control_page.weight_write, dut.u_control_page.table_row,
            dut.u_control_page.table_data, dut.u_control_page.weight_number, dut.u_control_page.weight_pattern};
  endfunction

  // A released variable keeps its forced value until its next assignment, here the next clk_core edge
  task automatic force_port();
    force dut.u_control_page.table_access = port_mixed.table_access;
    force dut.u_control_page.table_select_n = port_mixed.table_select_n;
    force dut.u_control_page.table_write_n = port_mixed.table_write_n;
    force dut.u_control_page.weight_read = port_mixed.weight_read;
    force dut.u_control_page.weight_write = port_mixed.weight_write;
    force dut.u_control_page.table_row = port_mixed.table_row;
    force dut.u_control_page.table_data = port_mixed.table_data;
    force dut.u_control_page.weight_number = port_mixed.weight_number;
    force dut.u_control_page.weight_pattern = port_mixed.weight_pattern;
    release dut.u_control_page.table_access;
    release dut.u_control_page.table_select_n;
    release dut.u_control_page.table_write_n;
    release dut.u_control_page.weight_read;
    release dut.u_control_page.weight_write;
    release dut.u_control_page.table_row;
    release dut.u_control_page.table_data;
    release dut.u_control_page.weight_number;
    release dut.u_control_page.weight_pattern;
  endtask

  // Fields from bit 0 up
  localparam string PORT_FIELD [9] = '{"weight_pattern", "weight_number", "table_data", "table_row", "weight_write",
                                       "weight_read", "table_write_n", "table_select_n", "table_access"};
  localparam int PORT_WIDTH [9] = '{4, 4, 32, 10, 10, 1, 1, 7, 1};

  function automatic string split_name(int bit_index);
    foreach (PORT_FIELD[field]) begin
      if (bit_index < PORT_WIDTH[field]) begin
        return PORT_WIDTH[field] == 1 ? PORT_FIELD[field] : $sformatf("%s[%0d]", PORT_FIELD[field], bit_index);
      end
      bit_index -= PORT_WIDTH[field];
    end
    return "?";
  endfunction
`endif

  logic [SPLIT_BITS-1:0] without_reset;
  logic [SPLIT_BITS-1:0] with_reset;
  logic [SPLIT_BITS-1:0] taken;

  int    case_split;
  int    case_new;
  string case_split_text;
  int    split_total = 0;
  int    new_total = 0;

  // Names of split bits, the bits of one register together as in table_row[0,5]
  function automatic string joined(string names [$]);
    string text = "";
    string register = "";
    foreach (names[entry]) begin
      string name;
      int    open;
      name = names[entry];
      open = 0;
      for (int character = 0; character < name.len(); character++) begin
        if (name[character] == "[") begin
          open = character;
        end
      end
      if (open > 0 && name.substr(0, open - 1) == register) begin
        text = {text.substr(0, text.len() - 2), ",", name.substr(open + 1, name.len() - 1)};
      end else begin
        text = {text, " ", name};
        register = open > 0 ? name.substr(0, open - 1) : "";
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Draws the split: a bit that differs takes either value, the others their common one
  task automatic draw_split();
    string new_names [$];
    string reset_names [$];
    bit    take_new [SPLIT_BITS];
    case_split = 0;
    case_new = 0;
    for (int index = 0; index < SPLIT_BITS; index++) begin
      take_new[index] = $random(split_seed);
`ifdef NETLIST
      take_new[index] = take_new[LOOSE_GROUP[index]];
`endif
      taken[index] = without_reset[index];
      if (without_reset[index] === with_reset[index]) begin
        continue;
      end
      if ($isunknown({without_reset[index], with_reset[index]})) begin
        fault(UNKNOWN, $sformatf("%s loads %b without the reset and %b with it", split_name(index),
                                 without_reset[index], with_reset[index]));
        continue;
      end
      case_split++;
      if (take_new[index]) begin
        case_new++;
        new_names.push_back(split_name(index));
      end else begin
        taken[index] = with_reset[index];
        reset_names.push_back(split_name(index));
      end
    end
    split_total += case_split;
    new_total += case_new;
    case_split_text = {"value without the reset:", joined(new_names), "; with the reset:", joined(reset_names)};
  endtask

  // TARGET EDGE
  // The edge is found at the falling edge before it. The start edge ends the cycle with the state IDLE and
  // the request in, the issue edge the cycle with the state HOLD (busy stays low with RUN at 0).
  function automatic bit edge_ahead(int edge_kind);
    case (edge_kind)
      START_EDGE: return access_state === IDLE && core_request === 1'b1 && core_reset_n === 1'b1;
      ISSUE_EDGE: return access_state === HOLD;
      default: return access_state === ACCESS;
    endcase
  endfunction

  task automatic meet_edge(int edge_kind, real width);
    realtime edge_time;
    realtime assert_time;
    bit      met;

    met = 1'b0;
    for (int cycle = 0; cycle < EDGE_CYCLES && !met; cycle++) begin
      @(negedge clk_core);
      met = edge_ahead(edge_kind);
    end
    if (!met) begin
      fault(MISSED_EDGE, $sformatf("no %s within %0d clk_core cycles", EDGE_NAME[edge_kind], EDGE_CYCLES));
      case_split = 0;
      case_new = 0;
      case_split_text = "none";
      return;
    end
    edge_time = $realtime + CORE_PERIOD / 2;

`ifdef NETLIST
    // The reset falls half a cycle early, and the flops whose next value it moves are forced through their
    // D pins for the edge alone, with scan and load enables held at their functional values.
    without_reset = `LOOSE_NEXT;
    rst_core_n = 1'b0;
    assert_time = $realtime;
    #(SETTLE_NS);
    with_reset = `LOOSE_NEXT;
    draw_split();
    loose_value = taken;
    loose_pick = without_reset ^ with_reset;
    #(edge_time - FORCE_LEAD - $realtime);
    force_loose();
    #(FORCE_LEAD + FORCE_HOLD);
    release_loose();
    #(CHECK_AFTER - FORCE_HOLD);
    if (`LOOSE_Q !== loose_value) begin
      logic [SPLIT_BITS-1:0] found;
      found = `LOOSE_Q;
      for (int index = 0; index < SPLIT_BITS; index++) begin
        if (found[index] !== loose_value[index]) begin
          fault(FORCED_EDGE, $sformatf("%s holds %b, %b expected", split_name(index), found[index],
                                       loose_value[index]));
        end
      end
    end
`else
    // The edge passes with the reset high, and the reset falls just after it. At the start and issue edges
    // the value held before the edge is the one that the reset gives: with the state cleared, issue is low and
    // so is start where these registers load on it, so each keeps its value or loads its idle value, which it
    // already holds in IDLE and HOLD. At the edge after the issue the reset moves neither, so nothing splits.
    #(edge_time - SNAPSHOT_LEAD - $realtime);
    with_reset = port_registers();
    #(SNAPSHOT_LEAD + ASSERT_DELAY);
    rst_core_n = 1'b0;
    assert_time = $realtime;
    without_reset = port_registers();
    if (edge_kind == AFTER_ISSUE) begin
      with_reset = without_reset;
    end
    draw_split();
    port_mixed = taken;
    force_port();
    @(negedge clk_core);
    if (port_registers() !== port_mixed) begin
      fault(FORCED_EDGE, $sformatf("port registers %h after forcing %h", port_registers(), port_mixed));
    end
`endif

    #(width - ($realtime - assert_time));
    rst_core_n = 1'b1;
  endtask

  // ONE CASE
  int cases = 0;
  int kind_cases [KINDS][EDGES];
  int split_cases [KINDS][EDGES];
  int read_cases = 0;
  int other_kind_cases = 0;
  int rows_checked = 0;
  int rows_swept = 0;
  int unacknowledged = 0;
  int unacknowledged_written = 0;
  int unacknowledged_old = 0;

  // A mask of one to three of the memory's row bits
  function automatic int draw_mask(int bits);
    int mask = 0;
    int count;
    count = 1 + draw_below(3);
    while ($countones(mask) < count) begin
      mask |= 1 << draw_below(bits);
    end
    return mask;
  endfunction

  task automatic check_row(logic [15:0] address, logic [15:0] addressed, bit write, bit acked,
                           logic [31:0] written, logic [31:0] old_value);
    logic [31:0] value;
    read_row(address, value);
    rows_checked++;
    if ($isunknown(value)) begin
      fault(UNKNOWN, $sformatf("%s reads %h; split %s", place(address), value, case_split_text));
    end else if (address == addressed && write && !acked) begin
      if (value == stored(address, written)) begin
        unacknowledged_written++;
      end else if (value == old_value) begin
        unacknowledged_old++;
      end else begin
        fault(ADDRESSED_ROW, $sformatf("%s holds %h, neither %h written nor %h before; split %s", place(address),
                                       value, stored(address, written), old_value, case_split_text));
      end
    end else if (value !== model[address]) begin
      fault(address == addressed ? ADDRESSED_ROW : OTHER_ROW,
            $sformatf("%s holds %h, %h expected; split %s", place(address), value, model[address],
                      case_split_text));
    end
    model[address] = value;
  endtask

  task automatic run_case(int index);
    int          kind;
    int          edge_kind;
    bit          write;
    real         width;
    int          mask;
    int          table_index;
    int          row;
    int          other_where;
    bit          elsewhere;
    logic [15:0] addressed;
    logic [15:0] previous;
    logic [15:0] span [$];
    logic [31:0] previous_data;
    logic [31:0] written;
    logic [31:0] old_value;
    logic [31:0] read_data;
    bit          acked;

    kind = draw_below(KINDS);
    write = draw_below(8) != 0;
    edge_kind = draw_below(6) == 0 ? AFTER_ISSUE : draw_below(2) ? ISSUE_EDGE : START_EDGE;
    width = WIDTH_SHORTEST + (WIDTH_LONGEST - WIDTH_SHORTEST) * draw_below(1000) / 1000.0;

    // Addressed row and previous access
    // The previous access leaves its row bits in table_row and its bits 3:0 in weight_number, so it may
    // be in another table, in another pattern or, before a weight access, in a table.
    table_index = draw_below(TABLES[kind]);
    other_where = draw_below(4);
    forever begin
      row = draw_below(kind == WEIGHT ? 12 : 1 << ROW_BITS[kind]);
      mask = draw_mask(ROW_BITS[kind]);
      if (kind != WEIGHT || other_where == 0 || (row ^ mask) < 12) begin
        break;
      end
    end
    addressed = memory_address(kind, table_index, row);
    elsewhere = kind == WEIGHT ? other_where < 2 : other_where == 0;
    case (other_where)
      0: begin
        if (kind == WEIGHT) begin
          int previous_kind;
          previous_kind = draw_below(2);
          previous = memory_address(previous_kind, draw_below(TABLES[previous_kind]),
                                    (draw_below(1 << ROW_BITS[previous_kind]) & ~15) | (row ^ mask));
        end else begin
          previous = memory_address(kind, (table_index + 1 + draw_below(TABLES[kind] - 1)) % TABLES[kind],
                                    row ^ mask);
        end
      end
      1: begin
        if (kind == WEIGHT) begin
          previous = memory_address(kind, (table_index + 1 + draw_below(TABLES[kind] - 1)) % TABLES[kind],
                                    row ^ mask);
        end else begin
          previous = memory_address(kind, table_index, row ^ mask);
        end
      end
      default: previous = memory_address(kind, table_index, row ^ mask);
    endcase

    // Span: every row that takes each bit of the mask from either access. Weight numbers 12 to 15 have no
    // word in the weight file, so a split onto one writes nothing and they are left out.
    for (int subset = 0; subset <= mask; subset++) begin
      if ((subset & ~mask) == 0 && (kind != WEIGHT || (row ^ subset) < 12)) begin
        span.push_back(memory_address(kind, table_index, row ^ subset));
      end
    end

    case_label = $sformatf("case %0d (%s %s of %s after %s, %s, reset %0.1f ns)", index, KIND_NAME[kind],
                           write ? "write" : "read", place(addressed), place(previous), EDGE_NAME[edge_kind], width);

    // Known rows
    foreach (span[entry]) begin
      write_row(span[entry], fresh_data(span[entry]));
    end
    previous_data = fresh_data(previous);
    write_row(previous, previous_data);

    // Access under test
    written = write ? fresh_data(addressed) : 32'd0;
    old_value = model[addressed];
    fork
      access(write, addressed, written, acked, read_data);
      meet_edge(edge_kind, width);
    join
    if (!acked) begin
      unacknowledged++;
      fault(NO_ACK, $sformatf("%s of %s held over the reset", write ? "write" : "read", place(addressed)));
    end else if (write) begin
      model[addressed] = stored(addressed, written);
    end else if (read_data !== model[addressed]) begin
      fault(READ_DATA, $sformatf("read of %s returned %h, %h expected", place(addressed), read_data,
                                 model[addressed]));
    end

    // Read back
    foreach (span[entry]) begin
      check_row(span[entry], addressed, write, acked, written, old_value);
    end
    if (!(previous inside {span})) begin
      check_row(previous, addressed, write, acked, written, old_value);
    end

    cases++;
    kind_cases[kind][edge_kind]++;
    if (case_split > 0) begin
      split_cases[kind][edge_kind]++;
    end
    if (!write) begin
      read_cases++;
    end
    if (elsewhere) begin
      other_kind_cases++;
    end
    $display("case %0d: %s %s of %h after %h, %s, reset %0.1f ns: %0d split, %0d without the reset, %0d with it%s",
             index, KIND_NAME[kind], write ? "write" : "read", addressed, previous, EDGE_NAME[edge_kind], width,
             case_split, case_new, case_split - case_new, acked ? "" : ", not acknowledged");
  endtask

  // SEQUENCE
  initial begin
    realtime     started;
    logic [15:0] rows [$];
    int          edge_splits [EDGES];

    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("cases=%d", case_count));
    void'($value$plusargs("seed=%d", seed));
    draw_seed = seed;
    split_seed = seed + 7919;
    if (!(revision inside {"base", "respin", "stepping3", "stepping4"})) begin
      $fatal(1, "unknown revision %s", revision);
    end

    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    started = $realtime;
    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end

    // Every row written by the run, read back once more
    case_label = "final read-back";
    foreach (model[address]) begin
      rows.push_back(address);
    end
    foreach (rows[entry]) begin
      logic [31:0] value;
      read_row(rows[entry], value);
      rows_swept++;
      if (value !== model[rows[entry]]) begin
        fault($isunknown(value) ? UNKNOWN : OTHER_ROW, $sformatf("%s holds %h, %h expected", place(rows[entry]),
                                                                 value, model[rows[entry]]));
      end
    end

`ifdef NETLIST
    $display("table reset: %s netlist, seed %0d, %0d cases, %0.1f us simulated", revision, seed, cases,
`else
    $display("table reset: %s RTL, seed %0d, %0d cases, %0.1f us simulated", revision, seed, cases,
`endif
             ($realtime - started) / 1000.0);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("  cases of the %s: %0d at the %s, %0d at the %s, %0d at the %s, %0d of them split", KIND_NAME[kind],
               kind_cases[kind][START_EDGE], EDGE_NAME[START_EDGE], kind_cases[kind][ISSUE_EDGE],
               EDGE_NAME[ISSUE_EDGE], kind_cases[kind][AFTER_ISSUE], EDGE_NAME[AFTER_ISSUE],
               split_cases[kind][START_EDGE] + split_cases[kind][ISSUE_EDGE] + split_cases[kind][AFTER_ISSUE]);
    end
    for (int edge_kind = 0; edge_kind < EDGES; edge_kind++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        edge_splits[edge_kind] += split_cases[kind][edge_kind];
      end
    end
    $display("  cases split at the %s %0d, at the %s %0d, at the %s %0d", EDGE_NAME[START_EDGE],
             edge_splits[START_EDGE], EDGE_NAME[ISSUE_EDGE], edge_splits[ISSUE_EDGE], EDGE_NAME[AFTER_ISSUE],
             edge_splits[AFTER_ISSUE]);
    $display("  reads in flight %0d, previous access in another table or pattern %0d", read_cases, other_kind_cases);
`ifdef NETLIST
    $display("  flops split %0d, %0d took the value without the reset, %0d the value with it", split_total,
`else
    $display("  register bits split %0d, %0d took the value without the reset, %0d the value with it", split_total,
`endif
             new_total, split_total - new_total);
    $display("  rows checked %0d in the cases and %0d at the end", rows_checked, rows_swept);
    $display("  accesses under test not acknowledged %0d, of those written %0d, left old %0d", unacknowledged,
             unacknowledged_written, unacknowledged_old);

    case_label = "end of run";

    // A run that never split an issue edge of each memory, or never met each edge, has not checked what it is for
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int edge_kind = 0; edge_kind < EDGES; edge_kind++) begin
        if (kind_cases[kind][edge_kind] == 0) begin
          fault(UNMET, $sformatf("no case of the %s at the %s", KIND_NAME[kind], EDGE_NAME[edge_kind]));
        end
      end
      if (split_cases[kind][ISSUE_EDGE] == 0) begin
        fault(UNMET, $sformatf("no split at the %s of the %s", EDGE_NAME[ISSUE_EDGE], KIND_NAME[kind]));
      end
    end
    if (new_total == 0 || new_total == split_total) begin
      fault(UNMET, "split bits did not take both values");
    end
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      if (fault_count[kind] != 0) begin
        $display("  fault %s: %0d", FAULT_NAME[kind], fault_count[kind]);
      end
    end
    if (faults != 0) begin
      $fatal(1, "table reset failed with %0d faults", faults);
    end
    $display("table reset passed");
    $finish;
  end

endmodule
