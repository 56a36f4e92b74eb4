--- a/rtl/control_page.sv
+++ b/rtl/control_page.sv
@@ -15,6 +15,7 @@
   output logic [31:0]          read_data,
   output logic                 run,
   output logic [3:0]           station_disable,   // bit n - 1 disables station n
+  output logic                 seed_cut,
   output logic                 settled,           // idle since the release, see the access sequence
   input  logic                 busy,
   input  logic                 crossing,
@@ -140,6 +141,7 @@
       16'h0001: register_value = {31'd0, run};
       16'h0002: register_value = {30'd0, busy, run};
       16'h0003: register_value = {28'd0, ~station_disable};
+      16'h0004: register_value = {31'd0, seed_cut};
       16'h0010: register_value = crossings_total;
       16'h0011: register_value = seeds_total;
       16'h0012: register_value = tracks_total;
@@ -247,6 +249,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      seed_cut <= 1'b0;
+    end else if (start & held_write & (held_address == 16'h0004)) begin
+      seed_cut <= held_data[0];
+    end
+  end
+
   logic [31:0] table_value;
 
   always_comb begin
--- a/rtl/segment_input.sv
+++ b/rtl/segment_input.sv
@@ -10,6 +10,7 @@
   input  logic                      bx_first,
   input  logic                      run,
   input  logic [3:0]                station_disable,
+  input  logic                      seed_cut,        // quality 1 to 3 does not seed
   input  logic                      compare_load,    // both staged halves hold one crossing
   input  logic                      crossbar_load,   // the compare copy is in its last cycle
   output logic                      input_a,         // accepted cycle A in the input register
@@ -63,10 +64,12 @@
   assign present_valid = station_on & {4{input_a | input_b}};
 
   // SEEDS
+  // The cut acts on seeding alone. A cut segment of station 2 still reaches the staging copy and
+  // matches as a target.
   assign seed[0] = segments[0][0];
   assign seed[1] = segments[1][0];
-  assign seed_present[0] = present_valid[0] & (segments[0][0].quality != 3'd0);
-  assign seed_present[1] = present_valid[1] & (segments[1][0].quality != 3'd0);
+  assign seed_present[0] = present_valid[0] & (segments[0][0].quality != 3'd0) & !(seed_cut & !segments[0][0].quality[2]);
+  assign seed_present[1] = present_valid[1] & (segments[1][0].quality != 3'd0) & !(seed_cut & !segments[1][0].quality[2]);
 
   // PLANE STAGING
   // The input register holds each cycle for one cycle only, so both halves of the crossing are
--- a/rtl/dambulla_pta.sv
+++ b/rtl/dambulla_pta.sv
@@ -89,6 +89,7 @@
   // CONTROL PAGE
   logic                       run;
   logic [3:0]                 station_disable;
+  logic                       seed_cut;
   logic                       busy;
   logic                       input_a;
   logic                       input_b;
@@ -122,6 +123,7 @@
     .read_data        (core_read_data),
     .run              (run),
     .station_disable  (station_disable),
+    .seed_cut         (seed_cut),
     .settled          (core_settled),
     .busy             (busy),
     .crossing         (input_a),
@@ -166,6 +168,7 @@
     .bx_first          (st_bx_first),
     .run               (run),
     .station_disable   (station_disable),
+    .seed_cut          (seed_cut),
     .compare_load      (compare_load),
     .crossbar_load     (crossbar_load),
     .input_a           (input_a),
