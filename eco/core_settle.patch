--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -9,17 +9,24 @@
   output logic [31:0] reg_rdata,
   output logic        reg_ack,
   input  logic        clk_core,
+  input  logic        core_reset_n,      // synchronized
   output logic        core_request,      // synchronized into clk_core
   output logic        held_write,
   output logic [15:0] held_address,
   output logic [31:0] held_data,
   input  logic        core_done,
-  input  logic [31:0] core_read_data
+  input  logic [31:0] core_read_data,
+  input  logic        core_settled       // clk_core, falls at once with the core reset
 );
 
   // HANDSHAKE
   // A request is taken only when the previous one has finished in both domains, so the
-  // held registers never change while the core may read them.
+  // held registers never change while the core may read them. While the core is in reset,
+  // and until it has settled after the release, a request is not taken and a completion
+  // clears the request without an acknowledge, so the master's held request is taken again
+  // and performed after the release. core_settled reaches only the request register (through
+  // take, while no request is held) and reg_ack (through finish, while one is held), so at
+  // any edge at most one flop samples it.
   logic request;
   logic done;
   logic take;
@@ -39,7 +46,7 @@
   always_ff @(posedge clk_reg or negedge reg_reset_n) begin
     if (!reg_reset_n) begin
       request <= 1'b0;
-    end else if (take) begin
+    end else if (take & core_settled) begin
       request <= 1'b1;
     end else if (finish) begin
       request <= 1'b0;
@@ -49,7 +56,7 @@
   always_ff @(posedge clk_reg or negedge reg_reset_n) begin
     if (!reg_reset_n) begin
       reg_ack <= 1'b0;
-    end else if (finish) begin
+    end else if (finish & core_settled) begin
       reg_ack <= 1'b1;
     end else if (!reg_req) begin
       reg_ack <= 1'b0;
@@ -67,9 +74,11 @@
   end
 
   // CROSSINGS
+  // The core reset holds the request synchronizer's input low, so that after a short core reset the core
+  // does not act on a request that the port had already finished before the reset.
   sync_2ff u_request_sync (
     .clk    (clk_core),
-    .data   (request),
+    .data   (request & core_reset_n),
     .synced (core_request)
   );
 
--- a/rtl/control_page.sv
+++ b/rtl/control_page.sv
@@ -16,6 +16,7 @@
   output logic                 run,
   output logic [3:0]           station_disable,   // bit n - 1 disables station n
   output logic                 seed_cut,
+  output logic                 settled,           // idle since the release, see the access sequence
   input  logic                 busy,
   input  logic                 crossing,
   input  logic [LANES-1:0]     seeds,
@@ -165,7 +166,9 @@
   logic          start;
   logic          issue;
 
-  assign start = (state == IDLE) & request;
+  // No access starts while the core is in reset, so the read data register keeps the value of the last
+  // access, which the port may still capture at the edge where the reset meets it.
+  assign start = (state == IDLE) & request & reset_n;
   assign issue = (state == HOLD) & !busy;
   assign done = state[2];
 
@@ -175,7 +178,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (request) begin
+          if (start) begin
             if (memory_space & !run) begin
               state <= HOLD;
             end else begin
@@ -232,6 +235,25 @@
     end
   end
 
+  // SETTLING AFTER A CORE RESET
+  // The port takes no request and raises no acknowledge until the core has been out of reset for seven
+  // cycles in a row with no completion raised and no access started, longer than a clk_reg period, so that
+  // no completion from before the reset or from an access performed again after it can finish a request.
+  // An access in progress counts too, which is safe because the pipeline is empty until RUN is set again
+  // and a memory access then waits one cycle for it. Once settled the count stops until the next core
+  // reset.
+  logic [2:0] settle_count;
+
+  assign settled = &settle_count;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      settle_count <= '0;
+    end else if (!settled) begin
+      settle_count <= (!done & !start) ? settle_count + 3'd1 : 3'd0;
+    end
+  end
+
   logic [31:0] table_value;
 
   always_comb begin
--- a/rtl/dambulla_pta.sv
+++ b/rtl/dambulla_pta.sv
@@ -64,6 +64,7 @@
   logic [31:0] held_data;
   logic        core_done;
   logic [31:0] core_read_data;
+  logic        core_settled;
 
   config_port u_config_port (
     .clk_reg        (clk_reg),
@@ -75,12 +76,14 @@
     .reg_rdata      (reg_rdata),
     .reg_ack        (reg_ack),
     .clk_core       (clk_core),
+    .core_reset_n   (core_reset_n),
     .core_request   (core_request),
     .held_write     (held_write),
     .held_address   (held_address),
     .held_data      (held_data),
     .core_done      (core_done),
-    .core_read_data (core_read_data)
+    .core_read_data (core_read_data),
+    .core_settled   (core_settled)
   );
 
   // CONTROL PAGE
@@ -121,6 +124,7 @@
     .run              (run),
     .station_disable  (station_disable),
     .seed_cut         (seed_cut),
+    .settled          (core_settled),
     .busy             (busy),
     .crossing         (input_a),
     .seeds            (seed_valid),
