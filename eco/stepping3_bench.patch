--- a/tb/dambulla_pta_tb.sv
+++ b/tb/dambulla_pta_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
   localparam logic [15:0] ADDR_STATUS         = 16'h0002;
   localparam logic [15:0] ADDR_STATION_ENABLE = 16'h0003;
+  localparam logic [15:0] ADDR_SEED_CUT       = 16'h0004;
   localparam logic [15:0] ADDR_COUNTERS       = 16'h0010;
   localparam logic [15:0] ADDR_WEIGHT         = 16'h0100;
   localparam logic [15:0] ADDR_WINDOW         = 16'h1000;
@@ -249,7 +250,7 @@
     int          seen;         // -1 open, 0 refused, 1 accepted, 2 undecided
     bit          first_expected;
     bit          first_zero;
-    result_t     option [3];   // old enables, cycle A old and B new, new enables
+    result_t     option [3];   // old value, cycle A old and B new, new value
     int          options;
     bit [2:0]    alive;
     int          enable_window;
@@ -266,28 +267,33 @@
   bit          observed_valid [int unsigned];
   logic [39:0] observed_word [int unsigned];
 
-  // STATION ENABLE
-  // While a write is in flight a crossing may see the old enables, the new ones, or the old in
-  // cycle A and the new in cycle B.
+  // STATION ENABLE AND SEED CUT
+  // While a write of either register is in flight a crossing may see the old value, the new one, or
+  // the old in cycle A and the new in cycle B.
   logic [3:0]  station_enable = 4'hF;
   logic [3:0]  enable_before = 4'hF;
+  logic        seed_cut = 0;
+  logic        cut_before = 0;
   bit          enable_changing = 0;
   int          enable_window = 0;
 
   function automatic void expect_crossing(int unsigned edge_a, crossing_t x);
     record_t rec;
     if (enable_changing && run_state == EITHER)
-      fail("testbench: STATION_ENABLE written across a run change");
+      fail("testbench: STATION_ENABLE or SEED_CUT written across a run change");
     rec.options = enable_changing ? 3 : 1;
     for (int n = 0; n < rec.options; n++) begin
       model.clear_usage();
       model.enable[0] = (enable_changing && n < 2) ? enable_before : station_enable;
       model.enable[1] = (enable_changing && n < 1) ? enable_before : station_enable;
+      model.cut[0] = (enable_changing && n < 2) ? cut_before : seed_cut;
+      model.cut[1] = (enable_changing && n < 1) ? cut_before : seed_cut;
       rec.option[n] = model.predict(x);
       if (!usage_loaded())
         fail("testbench: a crossing indexes a row that was not loaded");
     end
     model.enable = {station_enable, station_enable};
+    model.cut = {seed_cut, seed_cut};
     rec.result = rec.option[0];
     rec.alive = 3'b111;
     rec.enable_window = enable_window;
@@ -317,6 +323,8 @@
     run_state = REFUSED;
     station_enable = 4'hF;
     model.enable = '1;
+    seed_cut = 0;
+    model.cut = '0;
   endfunction
 
   // OUTPUT SCOREBOARD
@@ -356,8 +364,8 @@
         end
         records[mon_index].alive = mon_alive;
         if (mon_alive == 3'b000)
-          fail($sformatf("candidate word %0d of crossing at edge %0d during a STATION_ENABLE write: %b %h fits no enables",
-                         mon_word + 1, records[mon_index].edge_a, cand_valid, cand_word));
+          fail($sformatf("candidate word %0d of crossing at edge %0d during a write %0d: %b %h fits neither value",
+                         mon_word + 1, records[mon_index].edge_a, records[mon_index].enable_window, cand_valid, cand_word));
       end else if (mon_index < 0 || records[mon_index].accept == ACCEPTED) begin
         if (cand_valid !== mon_valid || cand_word !== mon_expected)
           fail($sformatf("candidate %0s: expected %b %h, seen %b %h", mon_index < 0 ? "idle" :
@@ -401,8 +409,8 @@
     end
   endfunction
 
-  // Crossings around one STATION_ENABLE write must take the new enables once and keep them, and at
-  // most one of them is split between the old and the new.
+  // Crossings around one write of STATION_ENABLE or SEED_CUT must take the new value once and keep it,
+  // and at most one of them is split between the old and the new.
   int split_crossings = 0;
   int window_crossings = 0;
 
@@ -423,7 +431,7 @@
       while (n < 3 && !((records[i].alive >> n) & 1))
         n++;
       if (n == 3)
-        fail($sformatf("STATION_ENABLE write %0d: crossing at edge %0d went back to the old enables", w, records[i].edge_a));
+        fail($sformatf("write %0d: crossing at edge %0d went back to the old value", w, records[i].edge_a));
       else
         step[w] = (n == 1) ? 2 : n;
     end
@@ -1195,6 +1203,10 @@
     check_status(32'd0, "after a write");
     write_reg(ADDR_STATION_ENABLE, 32'hFFFF_FFFF);
     check_reg(ADDR_STATION_ENABLE, 32'h0000_000F, "STATION_ENABLE");
+    write_reg(ADDR_SEED_CUT, 32'hFFFF_FFFF);
+    check_reg(ADDR_SEED_CUT, 32'h0000_0001, "SEED_CUT");
+    write_reg(ADDR_SEED_CUT, 32'hFFFF_FFFE);
+    check_reg(ADDR_SEED_CUT, 32'd0, "SEED_CUT cleared");
     for (int c = 0; c < 5; c++)
       write_reg(ADDR_COUNTERS + 16'(c), 32'h1234_5678);
     check_counters("after writes to the counters");
@@ -1253,7 +1265,7 @@
     end
   endtask
 
-  logic [15:0] unmapped [$] = '{16'h0004, 16'h000F, 16'h0015, 16'h001F, 16'h00FF, 16'h010C, 16'h019F,
+  logic [15:0] unmapped [$] = '{16'h0005, 16'h000F, 16'h0015, 16'h001F, 16'h00FF, 16'h010C, 16'h019F,
                                 16'h01A0, 16'h0200, 16'h0FFF, 16'h1A00, 16'h1FFF, 16'h2800, 16'h3000,
                                 16'h8001, 16'hFFFF};
 
@@ -2050,10 +2062,9 @@
         t.earlier = 32'(rand_range(0, 14));
         t.cleared = 32'h0000_000F;
       end
-      // CONTROL and STATION_ENABLE are the respin's registers that a core reset clears.
       2: begin
-        t.name = "CONTROL";
-        t.address = ADDR_CONTROL;
+        t.name = "SEED_CUT";
+        t.address = ADDR_SEED_CUT;
         t.data = {random[31:1], 1'b1};
         t.written = 32'd1;
         t.earlier = 32'd1;
@@ -2239,6 +2250,7 @@
     core_reset_pulse(40.0);
     check_reg(ADDR_CONTROL, 32'd0, "CONTROL after the last core reset");
     check_reg(ADDR_STATION_ENABLE, 32'h0000_000F, "STATION_ENABLE after the last core reset");
+    check_reg(ADDR_SEED_CUT, 32'd0, "SEED_CUT after the last core reset");
     $display("core_settle: %0d acknowledges in a reset, slowest request after a release %0d clk_reg cycles (register) and %0d (memory)",
              settle_window_acks, settle_latency[1], settle_latency[0]);
   endtask
@@ -2246,6 +2258,7 @@
   // STATION ENABLE
   task automatic write_station_enable(logic [3:0] value);
     enable_before = station_enable;
+    cut_before = seed_cut;
     station_enable = value;
     enable_window++;
     enable_changing = 1;
@@ -2401,6 +2414,386 @@
     $display("station_enable: %0d crossings sent during writes, %0d of them split", window_crossings, split_crossings);
   endtask
 
+  // SEED CUT
+  task automatic write_seed_cut(logic [31:0] data);
+    enable_before = station_enable;
+    cut_before = seed_cut;
+    seed_cut = data[0];
+    enable_window++;
+    enable_changing = 1;
+    write_reg(ADDR_SEED_CUT, data);
+    enable_changing = 0;
+    model.cut = {data[0], data[0]};
+  endtask
+
+  // For writes while halted, since no crossing is judged across it
+  task automatic write_enable_word(logic [31:0] data);
+    write_reg(ADDR_STATION_ENABLE, data);
+    station_enable = data[3:0];
+    model.enable = {data[3:0], data[3:0]};
+  endtask
+
+  // Rows for every pair of cut values, and of the given enables, that a crossing can see across one write
+  task automatic load_plan_cuts(logic [3:0] enables [$]);
+    model.clear_usage();
+    for (int pair = 0; pair < 4; pair++)
+      foreach (enables[a])
+        foreach (enables[b]) begin
+          model.cut = 2'(pair);
+          model.enable = {enables[b], enables[a]};
+          foreach (plan[i])
+            void'(model.predict(plan[i].x));
+        end
+    model.cut = {seed_cut, seed_cut};
+    model.enable = {station_enable, station_enable};
+    load_used();
+  endtask
+
+  function automatic void expect_seeds(string name, crossing_t x, int seeds);
+    result_t r;
+    model.clear_usage();
+    r = model.predict(x);
+    if (int'(r.seeds) != seeds)
+      fail($sformatf("testbench scenario %s gives %0d seeds, %0d expected", name, r.seeds, seeds));
+  endfunction
+
+  // Directed crossings for one value of the cut, on window row 0
+  function automatic void add_cut_cases(bit cut);
+    crossing_t x;
+    string     name;
+
+    model.cut = {cut, cut};
+
+    // one seed on slot 0 of each station and cycle, of every quality, matched on stations 3 and 4
+    for (int station = 1; station <= 2; station++)
+      for (int cycle = 0; cycle < 2; cycle++)
+        for (int q = 0; q < 8; q++) begin
+          bit seeds;
+          int position;
+          seeds = (q >= 4) || (q >= 1 && !cut);
+          position = -2000 + 500 * station + 50 * q + 20 * cycle;
+          x = blank_crossing();
+          put(x, station, 3 * cycle, make_segment(position, 0, q, 50 + q));
+          put(x, 3, 3 * cycle, make_segment(position + 4, 0, 5, 52 + q));
+          put(x, 4, 3 * cycle + 1, make_segment(position - 3, 0, 2, 49 + q));
+          name = $sformatf("station %0d seed of quality %0d in cycle %s", station, q, cycle ? "B" : "A");
+          expect_scenario(name, x, seeds ? {2'b11, station == 2, station == 1} : 4'b0000, position, 4'b0000, 0);
+          expect_seeds(name, x, seeds);
+          add(x, 0);
+        end
+
+    // a station 2 segment kept from seeding still matches a station 1 seed, beside a neighbour slot of station 3
+    for (int cycle = 0; cycle < 2; cycle++)
+      for (int q = 1; q <= 3; q++) begin
+        x = blank_crossing();
+        put(x, 1, 3 * cycle, make_segment(900 + 30 * q, 0, 6, 70));
+        put(x, 2, 3 * cycle, make_segment(905 + 30 * q, 0, q, 71));
+        put(x, 3, 3 * cycle + 2, make_segment(896 + 30 * q, 0, 1, 69));
+        name = $sformatf("station 2 target of quality %0d in cycle %s", q, cycle ? "B" : "A");
+        expect_scenario(name, x, 4'b0111, 900 + 30 * q, 4'b0000, 0);
+        expect_seeds(name, x, cut ? 1 : 2);
+        add(x, 1);
+      end
+
+    // slot 0 decides, whatever quality the neighbour slots of the seed stations hold
+    for (int variant = 0; variant < 2; variant++) begin
+      int weak_station;
+      int strong_station;
+      weak_station = variant ? 2 : 1;
+      strong_station = 3 - weak_station;
+      x = blank_crossing();
+      put(x, weak_station, 0, make_segment(-900, 0, 2 + variant, 30));
+      put(x, weak_station, 1, make_segment(-900, 0, 7, 30));
+      put(x, weak_station, 2, make_segment(-905, 0, 6, 30));
+      put(x, strong_station, 3, make_segment(1200, 0, 6 - variant, 90));
+      put(x, strong_station, 4, make_segment(1300, 0, 1, 90));
+      put(x, strong_station, 5, make_segment(1100, 0, 3, 90));
+      put(x, 3, 0, make_segment(-898, 0, 4, 31));
+      put(x, 4, 3, make_segment(1203, 0, 4, 91));
+      name = $sformatf("weak slot 0 on station %0d beside strong neighbours", weak_station);
+      if (cut)
+        expect_scenario(name, x, {1'b1, 1'b0, strong_station == 2, strong_station == 1}, 1200, 4'b0000, 0);
+      else
+        expect_scenario(name, x, {1'b1, 1'b0, strong_station == 2, strong_station == 1}, 1200, {1'b0, 1'b1, weak_station == 2, weak_station == 1}, -900);
+      expect_seeds(name, x, cut ? 1 : 2);
+      add(x, 0);
+    end
+  endfunction
+
+  // PHASE ROUNDS
+  // The port does not show the edge at which a write is performed, so the cut is timed against the
+  // station enable. Two rounds make the same requests against the same traffic, the first to
+  // STATION_ENABLE and the second to SEED_CUT, from points where both clocks stand in the same
+  // phase, and each write must take effect at the same crossing. The phases differ within a round.
+  localparam int PHASES = 6;
+  localparam int PHASE_CROSSINGS = 16;
+
+  int unsigned phase_first [2][PHASES];   // record of the first crossing of each phase
+  int          phase_window [2][PHASES];
+
+  // Cycle A and cycle B each hold one seed of quality 1 to 3 that links through station 4 alone,
+  // so that the old value, the new one and a split give different candidates for either register.
+  function automatic crossing_t phase_crossing(int variant);
+    crossing_t x;
+    int        first;
+    int        position;
+    first = variant ? 2 : 1;
+    x = blank_crossing();
+    position = rand_range(-1800, -1200);
+    put(x, first, 0, make_segment(position, 0, rand_range(1, 3), 60));
+    put(x, 4, 0, make_segment(position + rand_range(-15, 15), 0, rand_range(1, 7), 62));
+    position = rand_range(1200, 1800);
+    put(x, 3 - first, 3, make_segment(position, 0, rand_range(1, 3), 90));
+    put(x, 4, 3, make_segment(position + rand_range(-15, 15), 0, rand_range(1, 7), 88));
+    return x;
+  endfunction
+
+  // Time from a clk_reg falling edge to the next clk_core rising edge
+  task automatic clock_offset(output realtime offset);
+    realtime start;
+    @(negedge clk_reg);
+    start = $realtime;
+    @(posedge clk_core);
+    offset = $realtime - start;
+  endtask
+
+  task automatic phase_round(int round);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      @(negedge clk_reg);
+      wait_core(phase);
+      #1;
+      phase_first[round][phase] = records.size();
+      for (int i = 0; i < PHASE_CROSSINGS; i++)
+        traffic.push_back(plan[PHASE_CROSSINGS * phase + i]);
+      wait_core(8);
+      if (round == 0)
+        write_station_enable(4'h7);
+      else
+        write_seed_cut({rnd() & 31'h7FFF_FFFF, 1'b1});
+      phase_window[round][phase] = enable_window;
+      wait_traffic();
+      wait_core(WORD1_LATENCY + 6);
+      if (round == 0)
+        write_station_enable(4'hF);
+      else
+        write_seed_cut({rnd() & 31'h7FFF_FFFF, 1'b0});
+    end
+  endtask
+
+  // First crossing of a phase that is not judged with the old value alone, and whether it is split
+  function automatic void phase_change(int round, int phase, output int change, output bit split);
+    change = -1;
+    split = 0;
+    for (int k = 0; k < PHASE_CROSSINGS && change < 0; k++) begin
+      int i;
+      i = phase_first[round][phase] + k;
+      if (records[i].enable_window < phase_window[round][phase])
+        continue;
+      if (records[i].options == 1) begin
+        change = k;
+      end else if (records[i].alive != 3'b001) begin
+        change = k;
+        split = (records[i].alive == 3'b010);
+        if (records[i].alive != 3'b010 && records[i].alive != 3'b100)
+          fail($sformatf("testbench: phase crossing at edge %0d fits %b", records[i].edge_a, records[i].alive));
+      end
+    end
+  endfunction
+
+  task automatic check_phase_rounds();
+    int splits;
+    int wholes;
+    splits = 0;
+    wholes = 0;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      int change [2];
+      bit split [2];
+      for (int round = 0; round < 2; round++)
+        phase_change(round, phase, change[round], split[round]);
+      $display("seed_cut: phase %0d, first crossing on the new value %0d (STATION_ENABLE %0d), split %0d (%0d)",
+               phase, change[1], change[0], split[1], split[0]);
+      if (change[0] < 0 || change[1] < 0)
+        fail($sformatf("testbench: the writes of phase %0d came after its crossings", phase));
+      else if (change[1] != change[0] || split[1] != split[0])
+        fail($sformatf("SEED_CUT write of phase %0d takes effect at crossing %0d%s, STATION_ENABLE at crossing %0d%s",
+                       phase, change[1], split[1] ? " split" : "", change[0], split[0] ? " split" : ""));
+      if (split[1])
+        splits++;
+      else
+        wholes++;
+    end
+    if (splits == 0 || wholes == 0)
+      fail($sformatf("SEED_CUT writes at %0d phases split %0d crossings, both kinds are expected", PHASES, splits));
+  endtask
+
+  task automatic test_seed_cut();
+    logic [31:0] data;
+    bit          ok;
+    bit          cut_values [$] = '{1'b1, 1'b0};
+    realtime     offset;
+    realtime     start_offset;
+    int          tries;
+
+    // read-back, and each register kept by writes of the other
+    check_reg(ADDR_SEED_CUT, 32'd0, "SEED_CUT after reset");
+    write_seed_cut(32'hFFFF_FFFF);
+    check_reg(ADDR_SEED_CUT, 32'h0000_0001, "SEED_CUT written with all ones");
+    write_seed_cut(32'hFFFF_FFFE);
+    check_reg(ADDR_SEED_CUT, 32'd0, "SEED_CUT written with bit 0 clear");
+    for (int k = 0; k < 6; k++) begin
+      logic [31:0] upper;
+      logic [31:0] enable_word;
+      logic [31:0] cut_word;
+      upper = (k < 2) ? 32'hFFFF_FFFF : (k < 4) ? rnd() : 32'd0;
+      enable_word = {upper[31:4], k[0] ? 4'hA : 4'h5};
+      cut_word = {~upper[31:1], k[0]};
+      write_seed_cut(cut_word);
+      write_enable_word(enable_word);
+      check_reg(ADDR_SEED_CUT, {31'd0, cut_word[0]}, "SEED_CUT after a write of STATION_ENABLE");
+      write_seed_cut(~cut_word);
+      check_reg(ADDR_STATION_ENABLE, {28'd0, enable_word[3:0]}, "STATION_ENABLE after a write of SEED_CUT");
+      check_reg(ADDR_SEED_CUT, {31'd0, !cut_word[0]}, "SEED_CUT read back");
+    end
+    write_enable_word(32'h0000_000F);
+    write_seed_cut(32'h0000_0000);
+
+    // directed crossings with the cut set, then clear
+    generate_tables();
+    open_windows(0, 0, 20, 10);
+    foreach (cut_values[n]) begin
+      plan.delete();
+      write_seed_cut({31'd0, cut_values[n]});
+      add_cut_cases(cut_values[n]);
+      run_directed($sformatf("directed crossings with the cut %s", cut_values[n] ? "set" : "clear"));
+    end
+
+    // random traffic, the plan depending on the cut
+    generate_tables();
+    make_palette(6);
+    plan.delete();
+    plan_crossings(80, '{seed_percent: 100, link_percent: 90, noise_percent: 40, near_percent: 30,
+                         valid_low_percent: 5, miss_percent: 10}, 15, 10);
+    load_plan_cuts('{4'hF, 4'hB});
+    begin
+      int differ;
+      differ = 0;
+      foreach (plan[i]) begin
+        result_t clear;
+        result_t set;
+        model.cut = '0;
+        clear = model.predict(plan[i].x);
+        model.cut = '1;
+        set = model.predict(plan[i].x);
+        if (clear != set)
+          differ++;
+      end
+      if (differ < 30)
+        fail($sformatf("testbench: the cut changes only %0d crossings", differ));
+      model.cut = '0;
+    end
+
+    // the cut written while running, next to STATION_ENABLE and both resets
+    write_seed_cut(32'h0000_0001);
+    set_run(1);
+    fork
+      repeat (4) send_plan();
+      begin
+        for (int k = 0; k < 4; k++) begin
+          wait_core(20 + 7 * k);
+          write_seed_cut({rnd() & 31'h7FFF_FFFF, !seed_cut});
+          check_reg(ADDR_SEED_CUT, {31'd0, seed_cut}, "SEED_CUT while running");
+          wait_core(30);
+          check_counters($sformatf("cut %0d while running", seed_cut));
+        end
+        write_station_enable(4'hB);
+        check_reg(ADDR_SEED_CUT, 32'h0000_0001, "SEED_CUT after STATION_ENABLE while running");
+        wait_core(40);
+        check_counters("cut set and station 3 disabled");
+        write_station_enable(4'hF);
+
+        // register reset alone in mid-traffic: the cut is kept
+        reg_reset_begin();
+        #60;
+        @(posedge clk_reg);
+        #5;
+        rst_reg_n = 1;
+        check_reg(ADDR_SEED_CUT, 32'h0000_0001, "SEED_CUT after a register reset");
+        wait_core(30);
+        check_counters("cut set after a register reset");
+
+        // core reset alone in mid-traffic: a read outstanding over it finds the cut clear
+        raise_request(0, ADDR_SEED_CUT, 0);
+        #30;
+        core_reset_pulse(60.0);
+        await_ack(data, ok);
+        if (ok)
+          accesses_done++;
+        release_request();
+        if (data !== 32'd0)
+          fail($sformatf("SEED_CUT outstanding over a core reset read %h", data));
+      end
+    join
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("after a core reset with the cut set");
+
+    // traffic after a core reset, with SEED_CUT never written since
+    set_run(1);
+    send_plan();
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("cut clear after a core reset");
+    halt_and_drain();
+
+    // a write outstanding over a core reset is performed after the release
+    raise_request(1, ADDR_SEED_CUT, 32'hFFFF_FFFF);
+    #30;
+    core_reset_pulse(60.0);
+    await_ack(data, ok);
+    if (ok)
+      accesses_done++;
+    release_request();
+    seed_cut = 1;
+    model.cut = '1;
+    check_reg(ADDR_SEED_CUT, 32'h0000_0001, "SEED_CUT written over a core reset");
+    set_run(1);
+    send_plan();
+    wait_traffic();
+    wait_core(WORD1_LATENCY + 6);
+    check_counters("after a write over a core reset");
+    halt_and_drain();
+    write_seed_cut(32'h0000_0000);
+
+    // phase rounds
+    generate_tables();
+    open_windows(0, 0, 20, 10);
+    plan.delete();
+    for (int i = 0; i < PHASES * PHASE_CROSSINGS; i++)
+      add(phase_crossing((i / PHASE_CROSSINGS) % 2), 0);
+    load_plan_cuts('{4'hF, 4'h7});
+
+    // Round 0 starts well clear of a coincidence of the clocks, and round 1 where round 0 started.
+    set_run(1);
+    for (int round = 0; round < 2; round++) begin
+      tries = 0;
+      do begin
+        clock_offset(offset);
+        tries++;
+      end while ((round == 0 ? (offset < 3.0 || offset > 9.0) : (offset - start_offset > 0.0005 || start_offset - offset > 0.0005))
+                 && tries < 8000);
+      if (tries == 8000)
+        fail("testbench: the clocks never repeat their phase");
+      if (round == 0)
+        start_offset = offset;
+      phase_round(round);
+    end
+    check_counters("after the phase rounds");
+    halt_and_drain();
+    check_enable_windows();
+    check_phase_rounds();
+    $display("seed_cut: %0d crossings sent during writes, %0d of them split", window_crossings, split_crossings);
+  endtask
+
   // RUN
   initial begin
     rng_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
@@ -2415,6 +2808,7 @@
       "ghost":      test_ghost();
       "fit":        test_fit();
       "station_enable": test_station_enable();
+      "seed_cut":   test_seed_cut();
       "core_settle": test_core_settle();
       default:      fail({"unknown run ", test_name});
     endcase
