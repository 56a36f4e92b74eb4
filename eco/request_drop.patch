--- a/rtl/control_page.sv
+++ b/rtl/control_page.sv
@@ -154,6 +154,9 @@
   // ACCESS SEQUENCE
   // Register accesses finish at once. Weight and table accesses wait for a drained pipeline,
   // take the port for one cycle and, for a table read, capture the data one cycle later.
+  // The access state returns to idle whenever the synchronized request is low, so an access that a register
+  // reset abandons in HOLD, ACCESS or READ never reaches DONE, and no completion is left to finish the port's
+  // next request.
   typedef enum logic [2:0] {
     IDLE   = 3'b000,
     HOLD   = 3'b001,
@@ -175,6 +178,8 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       state <= IDLE;
+    end else if (!request) begin
+      state <= IDLE;
     end else begin
       case (state)
         IDLE: begin
@@ -202,9 +207,7 @@
           state <= DONE;
         end
         default: begin
-          if (!request) begin
-            state <= IDLE;
-          end
+          // DONE holds until the request falls.
         end
       endcase
     end
