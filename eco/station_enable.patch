--- a/rtl/control_page.sv
+++ b/rtl/control_page.sv
@@ -14,6 +14,7 @@
   output logic                 done,
   output logic [31:0]          read_data,
   output logic                 run,
+  output logic [3:0]           station_disable,   // bit n - 1 disables station n
   output logic                 settled,           // idle since the release, see the access sequence
   input  logic                 busy,
   input  logic                 crossing,
@@ -138,6 +139,7 @@
       16'h0000: register_value = 32'h5054_0100 | 32'(LANES);
       16'h0001: register_value = {31'd0, run};
       16'h0002: register_value = {30'd0, busy, run};
+      16'h0003: register_value = {28'd0, ~station_disable};
       16'h0010: register_value = crossings_total;
       16'h0011: register_value = seeds_total;
       16'h0012: register_value = tracks_total;
@@ -236,6 +238,15 @@
     end
   end
 
+  // The register holds disable bits, so that a core reset leaves every station enabled
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      station_disable <= '0;
+    end else if (start & held_write & (held_address == 16'h0003)) begin
+      station_disable <= ~held_data[3:0];
+    end
+  end
+
   logic [31:0] table_value;
 
   always_comb begin
--- a/rtl/segment_input.sv
+++ b/rtl/segment_input.sv
@@ -9,6 +9,7 @@
   input  logic [3:0]                station_valid,
   input  logic                      bx_first,
   input  logic                      run,
+  input  logic [3:0]                station_disable,
   input  logic                      compare_load,    // both staged halves hold one crossing
   input  logic                      crossbar_load,   // the compare copy is in its last cycle
   output logic                      input_a,         // accepted cycle A in the input register
@@ -58,7 +59,7 @@
   logic [3:0] station_on;
   logic [3:0] present_valid;
 
-  assign station_on = valid;
+  assign station_on = valid & ~station_disable;
   assign present_valid = station_on & {4{input_a | input_b}};
 
   // SEEDS
--- a/rtl/dambulla_pta.sv
+++ b/rtl/dambulla_pta.sv
@@ -88,6 +88,7 @@
 
   // CONTROL PAGE
   logic                       run;
+  logic [3:0]                 station_disable;
   logic                       busy;
   logic                       input_a;
   logic                       input_b;
@@ -120,6 +121,7 @@
     .done             (core_done),
     .read_data        (core_read_data),
     .run              (run),
+    .station_disable  (station_disable),
     .settled          (core_settled),
     .busy             (busy),
     .crossing         (input_a),
@@ -163,6 +165,7 @@
     .station_valid     ({st4_valid, st3_valid, st2_valid, st1_valid}),
     .bx_first          (st_bx_first),
     .run               (run),
+    .station_disable   (station_disable),
     .compare_load      (compare_load),
     .crossbar_load     (crossbar_load),
     .input_a           (input_a),
