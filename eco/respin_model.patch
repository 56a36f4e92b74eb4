--- a/tb/pta_model.sv
+++ b/tb/pta_model.sv
@@ -27,6 +27,7 @@
     int          matched [4];            // segment index per station, -1 when none
     longint      curvature;
     longint      velocity;
+    int          momentum_row;
     logic [39:0] word;
     bit          out_of_range;
   } track_t;
@@ -102,6 +103,9 @@
 
     track_t tracks [4];
 
+    // STATION_ENABLE as it stood for each cycle of the crossing, bit n - 1 for station n
+    logic [1:0][3:0] enable = '1;
+
     function new();
       clear_usage();
     endfunction
@@ -114,7 +118,7 @@
     endfunction
 
     function bit present(crossing_t x, int station, int index);
-      if (!x.valid[station - 1][index / 3])
+      if (!x.valid[station - 1][index / 3] || !enable[index / 3][station - 1])
         return 0;
       return quality(segment(x, station, index)) != 0;
     endfunction
@@ -209,7 +213,8 @@
       c28 = tr.curvature[27:0];
       v24 = tr.velocity[23:0];
       tr.out_of_range = (c28[27:20] != {8{c28[19]}});
-      tr.word[39:32] = momentum[c28[19:10]];
+      tr.momentum_row = tr.out_of_range ? (c28[27] ? 512 : 511) : int'(c28[19:10]);
+      tr.word[39:32] = momentum[tr.momentum_row];
       tr.word[31:24] = velocity[v24[17:8]];
       tr.word[23:11] = seed[33:21];
       tr.word[10:7] = tr.pattern;
@@ -284,7 +289,7 @@
       if (survivors.size() > 0) begin
         r.valid1 = 1;
         r.word1 = survivors[0].word;
-        used_momentum[code_of(survivors[0].curvature)] = 1;
+        used_momentum[survivors[0].momentum_row] = 1;
         used_velocity[int'(survivors[0].velocity[17:8])] = 1;
         r.candidates += 1;
         r.out_of_range += survivors[0].out_of_range;
@@ -292,7 +297,7 @@
       if (survivors.size() > 1) begin
         r.valid2 = 1;
         r.word2 = survivors[1].word;
-        used_momentum[code_of(survivors[1].curvature)] = 1;
+        used_momentum[survivors[1].momentum_row] = 1;
         used_velocity[int'(survivors[1].velocity[17:8])] = 1;
         r.candidates += 1;
         r.out_of_range += survivors[1].out_of_range;
@@ -300,10 +305,6 @@
       return r;
     endfunction
 
-    function int code_of(longint curvature);
-      return int'(curvature[19:10]);
-    endfunction
-
   endclass
 
 endpackage
