--- a/rtl/control_page.sv
+++ b/rtl/control_page.sv
@@ -282,8 +282,10 @@
   end
 
   // PORT CONTROLS
-  // Each control is a register without asynchronous reset that is active only in the ACCESS
-  // state, so a core reset returns it to idle at an edge and never in the middle of a write.
+  // The controls are registers without asynchronous reset, active only in the ACCESS state. A core reset can
+  // meet the issue at an edge, where each control may load on its own, so the row, data, number and pattern
+  // load at the access start and stay unchanged at the issue. Any split of the controls then performs the
+  // addressed access or none.
   always_ff @(posedge clk) begin
     table_access <= issue & table_space;
     table_select_n <= ~({7{issue & table_space}} & table_target);
@@ -295,7 +297,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (issue) begin
+    if (start) begin
       table_row <= held_address[9:0];
       table_data <= held_data;
       weight_number <= held_address[3:0];
