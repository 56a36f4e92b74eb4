--- a/tb/pta_model.sv
+++ b/tb/pta_model.sv
@@ -106,6 +106,9 @@
     // STATION_ENABLE as it stood for each cycle of the crossing, bit n - 1 for station n
     logic [1:0][3:0] enable = '1;
 
+    // SEED_CUT as it stood for each cycle of the crossing
+    logic [1:0]      cut = '0;
+
     function new();
       clear_usage();
     endfunction
@@ -123,6 +126,15 @@
       return quality(segment(x, station, index)) != 0;
     endfunction
 
+    // A set cut keeps a seed of quality 1 to 3 out of the lanes. The segment still matches as a target.
+    function bit seeds(crossing_t x, int station, int cycle);
+      int q;
+      if (!present(x, station, 3 * cycle))
+        return 0;
+      q = quality(segment(x, station, 3 * cycle));
+      return !(cut[cycle] && q >= 1 && q <= 3);
+    endfunction
+
     // WINDOW TEST AND FIT FOR ONE SEED
     function track_t link(crossing_t x, int station, int cycle);
       track_t      tr;
@@ -256,7 +268,7 @@
       // seed order: station 1 A, station 2 A, station 1 B, station 2 B
       for (int cycle = 0; cycle < 2; cycle++)
         for (int station = 1; station <= 2; station++) begin
-          if (!present(x, station, 3 * cycle))
+          if (!seeds(x, station, cycle))
             continue;
           r.seeds += 1;
           tracks[n] = link(x, station, cycle);
