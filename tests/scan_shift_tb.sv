// Shifts a pattern through every scan chain of the layout's netlist and compares it at the scan outputs.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 50.0;
  localparam int EXTRA = 200;  // bits compared beyond the flush of each chain

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic [101:0] station_segments = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [39:0]  cand_word;
  wire          cand_valid;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;

  dambulla_pta dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .clk_reg     (clk_reg),
    .rst_reg_n   (1'b1),
    .st1_seg     (station_segments),
    .st2_seg     (station_segments),
    .st3_seg     (station_segments),
    .st4_seg     (station_segments),
    .st1_valid   (1'b0),
    .st2_valid   (1'b0),
    .st3_valid   (1'b0),
    .st4_valid   (1'b0),
    .st_bx_first (1'b0),
    .cand_word   (cand_word),
    .cand_valid  (cand_valid),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Shift runs both clocks at 50 ns, in step here.
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // SHIFT AND COMPARE
  // The bit that enters before edge j reaches the scan output at edge j + length - 1.
  logic sent [CHAINS][$];
  logic [31:0] pattern [CHAINS];
  int compared [CHAINS];
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1 + 32'h9e3779b9 * chain;
      compared[chain] = 0;
    end
    #0;
    for (int edge_count = 0; edge_count < longest + EXTRA; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered = edge_count - length[chain] + 1;
        if (entered >= 0) begin
          if (scan_out[chain] !== sent[chain][entered]) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d, bit %0d: scan_out %b, sent %b", chain, entered, scan_out[chain], sent[chain][entered]);
            end
          end
          compared[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      if (compared[chain] < EXTRA) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "scan shift failed with %0d mismatches", errors);
    end
    $display("scan shift passed through %0d chains", CHAINS);
    $finish;
  end

endmodule
