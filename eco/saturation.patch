--- a/rtl/code_lookup.sv
+++ b/rtl/code_lookup.sv
@@ -58,8 +58,7 @@
   end
 
   // TABLE PORTS
-  // The winner register feeds the address mux directly. Its lookup side is where the
-  // curvature code can later be saturated.
+  // An out-of-range curvature reads the last row of its sign, 511 or 512, instead of wrapping.
   logic [9:0] momentum_row;
   logic [9:0] velocity_row;
   logic [9:0] momentum_address;
@@ -67,7 +66,7 @@
   logic       momentum_select_n;
   logic       velocity_select_n;
 
-  assign momentum_row = winner.candidate.curvature_code;
+  assign momentum_row = winner.candidate.out_of_range ? {winner.candidate.curvature_sign, {9{!winner.candidate.curvature_sign}}} : winner.candidate.curvature_code;
   assign velocity_row = winner.candidate.velocity_code;
   assign momentum_address = table_access ? table_row : momentum_row;
   assign velocity_address = table_access ? table_row : velocity_row;
