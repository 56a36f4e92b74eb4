--- a/tb/dambulla_pta_tb.sv
+++ b/tb/dambulla_pta_tb.sv
@@ -249,6 +249,10 @@
     int          seen;         // -1 open, 0 refused, 1 accepted, 2 undecided
     bit          first_expected;
     bit          first_zero;
+    result_t     option [3];   // old enables, cycle A old and B new, new enables
+    int          options;
+    bit [2:0]    alive;
+    int          enable_window;
   } record_t;
 
   record_t     records [$];
@@ -262,12 +266,31 @@
   bit          observed_valid [int unsigned];
   logic [39:0] observed_word [int unsigned];
 
+  // STATION ENABLE
+  // While a write is in flight a crossing may see the old enables, the new ones, or the old in
+  // cycle A and the new in cycle B.
+  logic [3:0]  station_enable = 4'hF;
+  logic [3:0]  enable_before = 4'hF;
+  bit          enable_changing = 0;
+  int          enable_window = 0;
+
   function automatic void expect_crossing(int unsigned edge_a, crossing_t x);
     record_t rec;
-    model.clear_usage();
-    rec.result = model.predict(x);
-    if (!usage_loaded())
-      fail("testbench: a crossing indexes a row that was not loaded");
+    if (enable_changing && run_state == EITHER)
+      fail("testbench: STATION_ENABLE written across a run change");
+    rec.options = enable_changing ? 3 : 1;
+    for (int n = 0; n < rec.options; n++) begin
+      model.clear_usage();
+      model.enable[0] = (enable_changing && n < 2) ? enable_before : station_enable;
+      model.enable[1] = (enable_changing && n < 1) ? enable_before : station_enable;
+      rec.option[n] = model.predict(x);
+      if (!usage_loaded())
+        fail("testbench: a crossing indexes a row that was not loaded");
+    end
+    model.enable = {station_enable, station_enable};
+    rec.result = rec.option[0];
+    rec.alive = 3'b111;
+    rec.enable_window = enable_window;
     rec.edge_a = edge_a;
     rec.accept = run_state;
     rec.window = run_window;
@@ -292,6 +315,8 @@
       owner.delete(edges[i]);
     epoch++;
     run_state = REFUSED;
+    station_enable = 4'hF;
+    model.enable = '1;
   endfunction
 
   // OUTPUT SCOREBOARD
@@ -301,6 +326,7 @@
   logic [39:0] mon_expected;
   bit          mon_is_expected;
   bit          mon_is_zero;
+  bit [2:0]    mon_alive;
 
   always @(negedge clk_core) begin
     last_sampled_edge = edge_count;
@@ -320,7 +346,19 @@
         mon_valid = mon_word ? records[mon_index].result.valid2 : records[mon_index].result.valid1;
         mon_expected = mon_word ? records[mon_index].result.word2 : records[mon_index].result.word1;
       end
-      if (mon_index < 0 || records[mon_index].accept == ACCEPTED) begin
+      if (mon_index >= 0 && records[mon_index].options > 1) begin
+        mon_alive = records[mon_index].alive;
+        for (int n = 0; n < records[mon_index].options; n++) begin
+          result_t option;
+          option = records[mon_index].option[n];
+          if (cand_valid !== (mon_word ? option.valid2 : option.valid1) || cand_word !== (mon_word ? option.word2 : option.word1))
+            mon_alive &= ~(3'b001 << n);
+        end
+        records[mon_index].alive = mon_alive;
+        if (mon_alive == 3'b000)
+          fail($sformatf("candidate word %0d of crossing at edge %0d during a STATION_ENABLE write: %b %h fits no enables",
+                         mon_word + 1, records[mon_index].edge_a, cand_valid, cand_word));
+      end else if (mon_index < 0 || records[mon_index].accept == ACCEPTED) begin
         if (cand_valid !== mon_valid || cand_word !== mon_expected)
           fail($sformatf("candidate %0s: expected %b %h, seen %b %h", mon_index < 0 ? "idle" :
                          $sformatf("word %0d of crossing at edge %0d", mon_word + 1, records[mon_index].edge_a),
@@ -363,6 +401,34 @@
     end
   endfunction
 
+  // Crossings around one STATION_ENABLE write must take the new enables once and keep them, and at
+  // most one of them is split between the old and the new.
+  int split_crossings = 0;
+  int window_crossings = 0;
+
+  function automatic void check_enable_windows();
+    int step [int];
+    foreach (records[i]) begin
+      int w;
+      int n;
+      if (records[i].options < 2 || records[i].accept != ACCEPTED)
+        continue;
+      window_crossings++;
+      if (records[i].alive == 3'b010)
+        split_crossings++;
+      w = records[i].enable_window;
+      if (!step.exists(w))
+        step[w] = 0;
+      n = step[w];
+      while (n < 3 && !((records[i].alive >> n) & 1))
+        n++;
+      if (n == 3)
+        fail($sformatf("STATION_ENABLE write %0d: crossing at edge %0d went back to the old enables", w, records[i].edge_a));
+      else
+        step[w] = (n == 1) ? 2 : n;
+    end
+  endfunction
+
   // COUNTERS
   function automatic int increment(int counter, result_t r);
     case (counter)
@@ -374,6 +440,24 @@
     endcase
   endfunction
 
+  function automatic int least(int counter, record_t rec);
+    int value;
+    value = increment(counter, rec.option[0]);
+    for (int n = 1; n < rec.options; n++)
+      if (increment(counter, rec.option[n]) < value)
+        value = increment(counter, rec.option[n]);
+    return value;
+  endfunction
+
+  function automatic int most(int counter, record_t rec);
+    int value;
+    value = increment(counter, rec.option[0]);
+    for (int n = 1; n < rec.options; n++)
+      if (increment(counter, rec.option[n]) > value)
+        value = increment(counter, rec.option[n]);
+    return value;
+  endfunction
+
   // A count may include events from the request to the acknowledge of its read.
   function automatic void counter_bounds(int counter, int unsigned req_edge, int unsigned ack_edge,
                                          output longint low, output longint high);
@@ -389,9 +473,9 @@
       possible = certain || (records[i].seen != REFUSED);
       lag = (counter == 0) ? 2 : 20;
       if (certain && records[i].edge_a + lag < req_edge)
-        low += increment(counter, records[i].result);
+        low += least(counter, records[i]);
       if (possible && records[i].edge_a <= ack_edge)
-        high += increment(counter, records[i].result);
+        high += most(counter, records[i]);
     end
   endfunction
 
@@ -401,6 +485,7 @@
   logic [31:0] held_rdata = '0;
   bit          reg_was_ack = 0;
   bit          core_pin_low_at_reg_edge = 0;
+  bit          rdata_free = 0;        // a core reset came after the last acknowledge
   int unsigned last_req_edge;
   int unsigned last_ack_edge;
 
@@ -411,13 +496,20 @@
     if (checking) begin
       if (reg_ack === 1'b1 && !reg_was_ack) begin
         acks_seen++;
+        rdata_free = 0;
         if (core_pin_low_at_reg_edge)
           fail("reg_ack rose while the core was in reset");
       end
       if (rst_reg_n === 1'b0 && test_mode === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
         fail($sformatf("register reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
-      if ((rst_reg_n === 1'b1 || test_mode === 1'b1) && reg_ack === 1'b0 && reg_rdata !== held_rdata)
-        fail($sformatf("reg_rdata moved between accesses: %h, held %h", reg_rdata, held_rdata));
+      // After a core reset a completion that the port does not acknowledge loads reg_rdata, until the access
+      // held over the reset is acknowledged (see the interface).
+      if ((rst_reg_n === 1'b1 || test_mode === 1'b1) && reg_ack === 1'b0 && reg_rdata !== held_rdata) begin
+        if (rdata_free)
+          held_rdata = reg_rdata;
+        else
+          fail($sformatf("reg_rdata moved between accesses: %h, held %h", reg_rdata, held_rdata));
+      end
       if ($isunknown(reg_ack))
         fail("reg_ack unknown");
     end
@@ -828,6 +920,7 @@
 
   task automatic core_reset_pulse(real width_ns);
     rst_core_n = 0;
+    rdata_free = 1;
     core_reset_time = $realtime;
     core_reset_asserted();
     #1;
@@ -913,6 +1006,14 @@
       fail($sformatf("testbench scenario %s gives %b %h %b %h", name, r.valid1, r.word1, r.valid2, r.word2));
   endfunction
 
+  function automatic void expect_code(string name, crossing_t x, logic [7:0] code, logic sign, logic flag);
+    result_t r;
+    model.clear_usage();
+    r = model.predict(x);
+    if (!r.valid1 || r.word1[39:32] !== code || r.word1[1] !== sign || r.word1[0] !== flag)
+      fail($sformatf("testbench scenario %s gives %b %h", name, r.valid1, r.word1));
+  endfunction
+
   task automatic run_directed(string name);
     load_plan();
     set_run(1);
@@ -1092,8 +1193,8 @@
     check_status(32'd0, "halted");
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
     check_status(32'd0, "after a write");
-    write_reg(ADDR_STATION_ENABLE, 32'h0000_000F);
-    check_reg(ADDR_STATION_ENABLE, 32'd0, "STATION_ENABLE");
+    write_reg(ADDR_STATION_ENABLE, 32'hFFFF_FFFF);
+    check_reg(ADDR_STATION_ENABLE, 32'h0000_000F, "STATION_ENABLE");
     for (int c = 0; c < 5; c++)
       write_reg(ADDR_COUNTERS + 16'(c), 32'h1234_5678);
     check_counters("after writes to the counters");
@@ -1287,7 +1388,7 @@
   endtask
 
   // MUTANTS THAT NO PORT SHOWS
-  // Two survivors of the sign-off mutant draws change nothing at the ports, so no run can catch them:
+  // Three survivors of the sign-off mutant draws change nothing at the ports, so no run can catch them:
   // - u_segment_input.compare_valid without its reset. After a reset only a lane that holds a seed
   //   reads the compare copy, and the first seed after a reset finds the copy reloaded for its own
   //   crossing one edge before its in-window stage.
@@ -1296,6 +1397,10 @@
   //   toggles at each edge without a load, and the winner register takes it exactly two edges after
   //   the load, inverted twice. Loads are two cycles apart at least, because a cycle A cannot follow
   //   a cycle A.
+  // - u_control_page's settle count without its '!start' term. Before the core has settled the port
+  //   takes no request, so an access starts only at the first edge after a release, from a request
+  //   held over the reset, and with the pipeline empty it raises done, which clears the count,
+  //   within four cycles.
   // The reset term of the SEEDS and TRACKS gate enables shows only when test mode ends a core reset
   // after one core edge. A functional reset spans two edges at least, and the lanes' valid bits are
   // already clear at the second.
@@ -1725,21 +1830,33 @@
   task automatic test_fit();
     crossing_t x;
     int        cases [5][3] = '{'{511, 511, 1}, '{512, 0, 0}, '{-512, 0, 0}, '{-512, 0, -1}, '{600, 0, 0}};
+    logic [7:0] case_code [5] = '{8'hA5, 8'hA5, 8'h5A, 8'h5A, 8'hA5};
+    logic       case_sign [5] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
+    logic       case_flag [5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
 
     generate_tables();
     open_windows(0, 0, 20, 10);
     open_windows(255, 0, 20, 10);
 
-    // curvature of 2^24 and -2^24 plus change: out of range, wrapped and counted
+    // Rows 511 and 512 hold values that no other row holds, so that a wrapped lookup shows.
+    model.momentum[511] = 8'hA5;
+    model.momentum[512] = 8'h5A;
+    foreach (model.momentum[row])
+      if (row != 511 && row != 512 && (model.momentum[row] == 8'hA5 || model.momentum[row] == 8'h5A))
+        model.momentum[row] ^= 8'h01;
+
+    // curvature of 2^24 and -2^24 plus change: out of range, saturated and counted
     for (int w = 0; w < 12; w++)
       set_weight(9, w, (w % 3 == 0) ? -2048 : 0);
     x = blank_crossing();
     for (int st = 1; st <= 4; st++)
       put(x, st, 0, make_segment(-2048, 0, 7, 9));
+    expect_code("curvature 2^24", x, 8'hA5, 1'b0, 1'b1);
     add(x, 0);
     x = blank_crossing();
     for (int st = 1; st <= 4; st++)
       put(x, st, 3, make_segment(2047, 0, 5, 200));
+    expect_code("curvature below -2^24", x, 8'h5A, 1'b1, 1'b1);
     add(x, 0);
 
     // range edges of the code: C = 1024 x1 + 2 b1 + b2 on stations 1 and 2
@@ -1752,6 +1869,7 @@
       x = blank_crossing();
       put(x, 1, 0, make_segment(cases[i][0], 2 * (cases[i][1] >> 1) + (cases[i][1] & 1), 3, 40));
       put(x, 2, 1, make_segment(cases[i][0], cases[i][2], 2, 41));
+      expect_code($sformatf("curvature range case %0d", i), x, case_code[i], case_sign[i], case_flag[i]);
       add(x, i % 2);
     end
     run_directed("curvature range");
@@ -1834,6 +1952,455 @@
     run_directed("every pattern");
   endtask
 
+  // CORE RESET SETTLING
+  // Each case meets one access with one core reset: the request is held over the pulse, raised
+  // inside it, or raised in the first clk_reg cycle after the release.
+  // After a release the port takes a request only once the core has been idle for seven cycles.
+  // The acknowledge follows the take by three clk_reg edges, four for a table access whose
+  // completion misses the first.
+  localparam real RESET_ACK_MARGIN_NS = 6.0;
+  localparam int  SETTLE_CORE_CYCLES = 7;
+  localparam real REGISTER_ACCESS_NS = 150.0;
+  localparam real MEMORY_ACCESS_NS = 200.0;
+  localparam int  HELD = 0;
+  localparam int  DURING = 1;
+  localparam int  AFTER = 2;
+
+  string settle_modes [3] = '{"held over the reset", "raised in the reset", "raised after the release"};
+
+  typedef struct {
+    string       name;
+    logic [15:0] address;
+    bit          register;
+    logic [31:0] earlier;      // read before the reset
+    logic [31:0] cleared;      // read after the reset
+    logic [31:0] data;
+    logic [31:0] written;      // read once the write is performed
+  } settle_target_t;
+
+  realtime settle_fall = 0.0;
+  realtime settle_release = 0.0;
+  bit      settle_pending = 0;
+  bit      settle_edge_in_reset = 0;
+  bit      settle_was_ack = 0;
+  bit      settle_run = 0;
+  int      settle_window_acks = 0;
+  int      settle_latency [2];
+
+  // An acknowledge must not rise at a clk_reg edge from 6 ns after the pin's fall to the release.
+  always @(posedge clk_reg)
+    settle_edge_in_reset = settle_pending && $realtime >= settle_fall + RESET_ACK_MARGIN_NS;
+
+  always @(negedge clk_reg) begin
+    if (checking && settle_edge_in_reset && reg_ack === 1'b1 && !settle_was_ack) begin
+      settle_window_acks++;
+      fail($sformatf("reg_ack rose %0.3f ns after a core reset pin fell, before its release", $realtime - 25.0 - settle_fall));
+    end
+    settle_was_ack = (reg_ack === 1'b1);
+  end
+
+  function automatic realtime next_reg_edge(realtime after);
+    return 25.0 + 50.0 * ($floor((after - 25.0) / 50.0) + 1.0);
+  endfunction
+
+  // The release is the second clk_core edge after the pin rises.
+  task automatic settle_pulse(real width_ns);
+    settle_fall = $realtime;
+    settle_release = 0.0;
+    settle_pending = 1;
+    core_reset_pulse(width_ns);
+    repeat (2) @(posedge clk_core);
+    settle_release = $realtime;
+    settle_pending = 0;
+  endtask
+
+  int settle_windows [3] = '{0, 2, 4};
+  int settle_rows [2] = '{130, 511};
+  int settle_patterns [2] = '{3, 9};
+
+  // RUN is cleared for table and weight accesses, which it would discard. A read is preceded by a
+  // write that leaves the register off its reset value.
+  task automatic settle_target(int kind, bit write, output settle_target_t t);
+    int          table_index;
+    int          row;
+    int          pattern;
+    int          number;
+    logic [31:0] random;
+
+    random = rnd();
+    t.register = (kind < 3);
+    if (!t.register && settle_run) begin
+      write_reg(ADDR_CONTROL, 32'd0);
+      settle_run = 0;
+    end
+    case (kind)
+      0: begin
+        t.name = "CONTROL";
+        t.address = ADDR_CONTROL;
+        t.data = {random[31:1], 1'b1};
+        t.written = 32'd1;
+        t.earlier = 32'd1;
+        t.cleared = 32'd0;
+      end
+      1: begin
+        t.name = "STATION_ENABLE";
+        t.address = ADDR_STATION_ENABLE;
+        t.data = {random[31:4], 4'(rand_range(0, 14))};
+        t.written = {28'd0, t.data[3:0]};
+        t.earlier = 32'(rand_range(0, 14));
+        t.cleared = 32'h0000_000F;
+      end
+      // CONTROL and STATION_ENABLE are the respin's registers that a core reset clears.
+      2: begin
+        t.name = "CONTROL";
+        t.address = ADDR_CONTROL;
+        t.data = {random[31:1], 1'b1};
+        t.written = 32'd1;
+        t.earlier = 32'd1;
+        t.cleared = 32'd0;
+      end
+      3: begin
+        table_index = settle_windows[rand_range(0, 2)];
+        row = settle_rows[rand_range(0, 1)];
+        t.name = $sformatf("window table %0d row %0d", table_index, row);
+        t.address = window_address(table_index, row);
+        t.earlier = model.window[table_index][row];
+        t.data = t.earlier ^ (rnd() | 32'd1);
+        t.written = t.data;
+      end
+      4, 5: begin
+        row = 2 * settle_rows[rand_range(0, 1)] + kind - 4;
+        t.name = $sformatf("%s row %0d", kind == 4 ? "momentum" : "velocity", row);
+        t.address = (kind == 4 ? ADDR_MOMENTUM : ADDR_VELOCITY) + 16'(row);
+        t.earlier = {24'd0, kind == 4 ? model.momentum[row] : model.velocity[row]};
+        t.data = {random[31:8], t.earlier[7:0] ^ 8'(rand_range(1, 255))};
+        t.written = {24'd0, t.data[7:0]};
+      end
+      default: begin
+        pattern = settle_patterns[rand_range(0, 1)];
+        number = rand_range(0, 11);
+        t.name = $sformatf("weight %0d of pattern %0d", number, pattern);
+        t.address = weight_address(pattern, number);
+        t.earlier = weight_readback(pattern, number);
+        t.data = {random[31:12], t.earlier[11:0] ^ 12'(rand_range(1, 4095))};
+        t.written = {{20{t.data[11]}}, t.data[11:0]};
+      end
+    endcase
+    if (!t.register)
+      t.cleared = t.earlier;
+    else if (!write)
+      write_reg(t.address, {random[31:4] ^ 28'h5A5_A5A5, t.earlier[3:0]});
+  endtask
+
+  // Writes that the test makes are entered in the model once they are known to be in force.
+  function automatic void settle_commit(logic [15:0] address, logic [31:0] data);
+    if (address >= ADDR_WINDOW && address < ADDR_MOMENTUM)
+      model.window[(address - ADDR_WINDOW) / 512][(address - ADDR_WINDOW) % 512] = data;
+    else if (address >= ADDR_VELOCITY)
+      model.velocity[address - ADDR_VELOCITY] = data[7:0];
+    else if (address >= ADDR_MOMENTUM)
+      model.momentum[address - ADDR_MOMENTUM] = data[7:0];
+    else if (address >= ADDR_WEIGHT)
+      model.weight[(address - ADDR_WEIGHT) / 16][(address - ADDR_WEIGHT) % 16] = data[11:0];
+  endfunction
+
+  task automatic settle_case(int mode, int kind, bit write, real lead_ns, real width_ns);
+    settle_target_t t;
+    logic [31:0]    data;
+    logic [31:0]    readback;
+    bit             ok;
+    int             acks;
+    int             errors_before;
+    int             cycles;
+    realtime        raised;
+    realtime        acked;
+    realtime        settled;
+    realtime        earliest;
+    realtime        latest;
+    bit             before_fall;
+    bit             at_fall;
+
+    settle_target(kind, write, t);
+    errors_before = errors;
+    acks = acks_seen;
+    settle_release = 0.0;
+    if (mode == HELD) begin
+      raise_request(write, t.address, t.data);
+      raised = $realtime;
+      fork
+        begin
+          #(lead_ns);
+          settle_pulse(width_ns);
+        end
+        begin
+          await_ack(data, ok);
+          acked = $realtime - 25.0;
+          release_request();
+        end
+      join
+    end else begin
+      @(negedge clk_reg);
+      #(rand_range(1, 499) / 10.0);
+      fork
+        settle_pulse(width_ns);
+        begin
+          if (mode == DURING)
+            #(lead_ns);
+          else
+            wait (settle_release > 0.0);
+          raise_request(write, t.address, t.data);
+          raised = $realtime;
+          await_ack(data, ok);
+          acked = $realtime - 25.0;
+          release_request();
+        end
+      join
+    end
+    if (ok)
+      accesses_done++;
+    cycles = int'((acked + 25.0 - raised) / 50.0);
+
+    // acknowledge, read data and the value in force
+    before_fall = acked < settle_fall;
+    at_fall = !before_fall && acked < settle_fall + RESET_ACK_MARGIN_NS;
+    if (acks_seen - acks != 1)
+      fail($sformatf("%0d acknowledges for one access to %s over a core reset", acks_seen - acks, t.name));
+    if (ok && write && data !== 32'd0)
+      fail($sformatf("write to %s over a core reset acknowledged with reg_rdata %h", t.name, data));
+    if (ok && !write && data !== (before_fall ? t.earlier : t.cleared) && !(at_fall && (data === t.earlier || data === t.cleared)))
+      fail($sformatf("read of %s over a core reset returned %h, expected %h", t.name, data, before_fall ? t.earlier : t.cleared));
+    if (ok && !before_fall && !at_fall) begin
+      settled = settle_release + SETTLE_CORE_CYCLES * period_ns;
+      earliest = next_reg_edge(settled - 0.5 > raised ? settled - 0.5 : raised) + REGISTER_ACCESS_NS;
+      latest = next_reg_edge(settled + 0.5 > raised ? settled + 0.5 : raised) + (t.register ? REGISTER_ACCESS_NS : MEMORY_ACCESS_NS);
+      if (acked > settle_release && acked < earliest)
+        fail($sformatf("%s acknowledged %0.1f ns after a core reset's release, before the core settled",
+                       t.name, acked - settle_release));
+      if (mode != HELD && acked > latest)
+        fail($sformatf("%s requested %0.1f ns after a core reset's release acknowledged after %0d clk_reg cycles",
+                       t.name, raised - settle_release, cycles));
+      if (mode == AFTER && cycles > settle_latency[t.register])
+        settle_latency[t.register] = cycles;
+    end
+    if (write && ok) begin
+      read_reg(t.address, readback);
+      if (!t.register || !before_fall) begin
+        if (readback !== t.written && !(at_fall && readback === t.cleared))
+          fail($sformatf("write to %s acknowledged over a core reset is not in force: reads %h, written %h",
+                         t.name, readback, t.written));
+      end else if (readback !== t.cleared) begin
+        fail($sformatf("%s written before a core reset reads %h, expected %h", t.name, readback, t.cleared));
+      end
+      if (t.register)
+        settle_run = (t.address == ADDR_CONTROL) && readback[0];
+      else
+        settle_commit(t.address, t.data);
+    end else begin
+      settle_run = 0;
+    end
+    if (errors != errors_before)
+      $display("core_settle: %s of %s %s, lead %0.1f ns, width %0.1f ns, acknowledged %0.1f ns after the fall",
+               write ? "write" : "read", t.name, settle_modes[mode], lead_ns, width_ns, acked - settle_fall);
+  endtask
+
+  task automatic test_core_settle();
+    real widths [$] = '{2.0, 3.5, 5.0, 7.5, 11.0, 16.0, 23.0, 31.0, 42.0, 55.0, 70.0, 88.0, 110.0, 130.0, 150.0};
+
+    // rows that the cases read and write, loaded first
+    generate_tables();
+    foreach (settle_windows[t])
+      foreach (settle_rows[r])
+        load_window(settle_windows[t], settle_rows[r]);
+    foreach (settle_rows[r])
+      for (int parity = 0; parity < 2; parity++) begin
+        load_momentum(2 * settle_rows[r] + parity);
+        load_velocity(2 * settle_rows[r] + parity);
+      end
+    foreach (settle_patterns[p])
+      load_pattern(settle_patterns[p]);
+
+    // requests held over the reset, every target and direction against pulses from before the
+    // request is taken to after it is acknowledged
+    for (int i = 0; i < 56; i++)
+      settle_case(HELD, i % 7, (i / 7) % 2, rand_range(5, 3300) / 10.0, widths[rand_range(0, widths.size() - 1)]);
+
+    // writes of the registers that a core reset clears, with the fall swept across the completion
+    for (int i = 0; i < 24; i++)
+      settle_case(HELD, i % 3, 1, 55.0 + 7.1 * i, widths[i % widths.size()]);
+
+    // requests raised inside the reset, and in the first clk_reg cycle after its release
+    for (int i = 0; i < 14; i++)
+      settle_case(DURING, i % 7, i / 7, rand_range(0, 1400) / 10.0, 150.0);
+    for (int i = 0; i < 14; i++)
+      settle_case(AFTER, i % 7, i / 7, 0.0, widths[rand_range(0, widths.size() - 1)]);
+
+    // the bench's state as the block leaves the test
+    write_reg(ADDR_CONTROL, 32'd0);
+    core_reset_pulse(40.0);
+    check_reg(ADDR_CONTROL, 32'd0, "CONTROL after the last core reset");
+    check_reg(ADDR_STATION_ENABLE, 32'h0000_000F, "STATION_ENABLE after the last core reset");
+    $display("core_settle: %0d acknowledges in a reset, slowest request after a release %0d clk_reg cycles (register) and %0d (memory)",
+             settle_window_acks, settle_latency[1], settle_latency[0]);
+  endtask
+
+  // STATION ENABLE
+  task automatic write_station_enable(logic [3:0] value);
+    enable_before = station_enable;
+    station_enable = value;
+    enable_window++;
+    enable_changing = 1;
+    write_reg(ADDR_STATION_ENABLE, {rnd() & 28'hFFF_FFFF, value});
+    enable_changing = 0;
+    model.enable = {value, value};
+  endtask
+
+  // Rows for every pair of enables that a crossing can see across one write
+  task automatic load_plan_enables(logic [3:0] enables [$]);
+    model.clear_usage();
+    foreach (enables[a])
+      foreach (enables[b]) begin
+        model.enable = {enables[b], enables[a]};
+        foreach (plan[i])
+          void'(model.predict(plan[i].x));
+      end
+    model.enable = {station_enable, station_enable};
+    load_used();
+  endtask
+
+  task automatic test_station_enable();
+    logic [3:0]  enables [$] = '{4'hF, 4'hE, 4'hD, 4'hB, 4'h7, 4'h6, 4'h9};
+    logic [31:0] data;
+    bit          ok;
+
+    // read-back of every value, with garbage in the unused bits
+    check_reg(ADDR_STATION_ENABLE, 32'h0000_000F, "STATION_ENABLE after reset");
+    for (int v = 0; v < 16; v++) begin
+      write_station_enable(4'(v ^ 5));
+      check_reg(ADDR_STATION_ENABLE, 32'(v ^ 5), "STATION_ENABLE read back");
+    end
+    write_station_enable(4'hF);
+
+    // traffic with strong segments on every station
+    generate_tables();
+    make_palette(6);
+    plan.delete();
+    plan_crossings(100, '{seed_percent: 100, link_percent: 95, noise_percent: 30, near_percent: 30,
+                          valid_low_percent: 5, miss_percent: 5}, 10, 0);
+    load_plan_enables(enables);
+
+    // the plan must depend on each station
+    for (int s = 0; s < 4; s++) begin
+      int differ;
+      differ = 0;
+      foreach (plan[i]) begin
+        result_t on;
+        result_t off;
+        model.enable = '1;
+        on = model.predict(plan[i].x);
+        model.enable = {2{~(4'b0001 << s)}};
+        off = model.predict(plan[i].x);
+        if (on != off)
+          differ++;
+      end
+      if (differ < 20)
+        fail($sformatf("testbench: disabling station %0d changes only %0d crossings", s + 1, differ));
+    end
+    model.enable = '1;
+
+    // each station disabled alone in mid-traffic, then enabled again, all while running
+    set_run(1);
+    fork
+      repeat (10) send_plan();
+      begin
+        for (int s = 0; s < 4; s++) begin
+          logic [3:0] one_off;
+          one_off = ~(4'b0001 << s);
+          wait_core(30);
+          write_station_enable(one_off);
+          check_reg(ADDR_STATION_ENABLE, {28'd0, one_off}, "STATION_ENABLE with one station off");
+          wait_core(40);
+          check_counters($sformatf("station %0d disabled", s + 1));
+          write_station_enable(4'hF);
+          wait_core(30);
+        end
+        write_station_enable(4'h6);
+        wait_core(60);
+        check_counters("stations 1 and 4 disabled");
+
+        // register reset alone in mid-traffic: the enables are kept, read in the first cycle after it
+        reg_reset_begin();
+        #60;
+        @(posedge clk_reg);
+        #5;
+        rst_reg_n = 1;
+        check_reg(ADDR_STATION_ENABLE, 32'h0000_0006, "STATION_ENABLE after a register reset");
+        wait_core(20);
+
+        // and a write in the first cycle after another one
+        reg_reset_begin();
+        #60;
+        @(posedge clk_reg);
+        #5;
+        rst_reg_n = 1;
+        write_station_enable(4'h9);
+        wait_core(60);
+        check_counters("stations 2 and 3 disabled");
+
+        // core reset alone in mid-traffic: a read outstanding over it is performed in the first core
+        // cycle after the release and finds every station enabled
+        raise_request(0, ADDR_STATION_ENABLE, 0);
+        #30;
+        core_reset_pulse(60.0);
+        await_ack(data, ok);
+        if (ok)
+          accesses_done++;
+        release_request();
+        if (data !== 32'h0000_000F)
+          fail($sformatf("STATION_ENABLE outstanding over a core reset read %h", data));
+      end
+    join
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("after a core reset with stations disabled");
+
+    // traffic after a core reset alone, with STATION_ENABLE never written since: every station enabled
+    set_run(1);
+    send_plan();
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("every station enabled after a core reset");
+    halt_and_drain();
+
+    // a write outstanding over a core reset is performed in the first core cycle after the release
+    raise_request(1, ADDR_STATION_ENABLE, 32'h0000_0009);
+    #30;
+    core_reset_pulse(60.0);
+    await_ack(data, ok);
+    if (ok)
+      accesses_done++;
+    release_request();
+    station_enable = 4'h9;
+    model.enable = {2{4'h9}};
+    check_reg(ADDR_STATION_ENABLE, 32'h0000_0009, "STATION_ENABLE written over a core reset");
+    set_run(1);
+    send_plan();
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("after a write over a core reset");
+
+    // written while halted: the next crossing takes the new enables whole
+    halt_and_drain();
+    write_station_enable(4'hB);
+    set_run(1);
+    send_plan();
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("after a write while halted");
+    halt_and_drain();
+    check_enable_windows();
+    $display("station_enable: %0d crossings sent during writes, %0d of them split", window_crossings, split_crossings);
+  endtask
+
   // RUN
   initial begin
     rng_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
@@ -1847,6 +2414,8 @@
       "random":     test_random();
       "ghost":      test_ghost();
       "fit":        test_fit();
+      "station_enable": test_station_enable();
+      "core_settle": test_core_settle();
       default:      fail({"unknown run ", test_name});
     endcase
     check_run_windows();
