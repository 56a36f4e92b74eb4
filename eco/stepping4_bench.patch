--- a/tb/dambulla_pta_tb.sv
+++ b/tb/dambulla_pta_tb.sv
@@ -493,6 +493,7 @@
   logic [31:0] held_rdata = '0;
   bit          reg_was_ack = 0;
   bit          core_pin_low_at_reg_edge = 0;
+  bit          rdata_free = 0;        // a core reset came after the last acknowledge
   int unsigned last_req_edge;
   int unsigned last_ack_edge;
 
@@ -503,13 +504,20 @@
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
@@ -920,6 +928,7 @@
 
   task automatic core_reset_pulse(real width_ns);
     rst_core_n = 0;
+    rdata_free = 1;
     core_reset_time = $realtime;
     core_reset_asserted();
     #1;
@@ -1391,7 +1400,7 @@
   endtask
 
   // MUTANTS THAT NO PORT SHOWS
-  // Two survivors of the sign-off mutant draws change nothing at the ports, so no run can catch them:
+  // Three survivors of the sign-off mutant draws change nothing at the ports, so no run can catch them:
   // - u_segment_input.compare_valid without its reset. After a reset only a lane that holds a seed
   //   reads the compare copy, and the first seed after a reset finds the copy reloaded for its own
   //   crossing one edge before its in-window stage.
@@ -1400,6 +1409,10 @@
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
@@ -2490,6 +2503,296 @@
     $display("seed_cut: %0d crossings sent during writes, %0d of them split", window_crossings, split_crossings);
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
+      2: begin
+        t.name = "SEED_CUT";
+        t.address = ADDR_SEED_CUT;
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
+        settle_run = (kind == 0) && readback[0];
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
+    check_reg(ADDR_STATION_ENABLE, 32'h0000_000F, "STATION_ENABLE after the last core reset");
+    check_reg(ADDR_SEED_CUT, 32'd0, "SEED_CUT after the last core reset");
+    $display("core_settle: %0d acknowledges in a reset, slowest request after a release %0d clk_reg cycles (register) and %0d (memory)",
+             settle_window_acks, settle_latency[1], settle_latency[0]);
+  endtask
+
   // RUN
   initial begin
     rng_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
@@ -2505,6 +2808,7 @@
       "fit":        test_fit();
       "station_enable": test_station_enable();
       "seed_cut":   test_seed_cut();
+      "core_settle": test_core_settle();
       default:      fail({"unknown run ", test_name});
     endcase
     check_run_windows();
