`timescale 1ns/1ps

module xprop_tb;

  logic         clk_core = 0;
  logic         rst_core_n;
  logic         clk_reg = 0;
  logic         rst_reg_n;
  logic [101:0] st_seg [4];
  logic [3:0]   st_valid;
  logic         st_bx_first;
  logic [39:0]  cand_word;
  logic         cand_valid;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [8:0]   scan_out;
  int           unknown = 0;
  bit           watching = 0;

  dambulla_pta dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .st1_seg     (st_seg[0]),
    .st2_seg     (st_seg[1]),
    .st3_seg     (st_seg[2]),
    .st4_seg     (st_seg[3]),
    .st1_valid   (st_valid[0]),
    .st2_valid   (st_valid[1]),
    .st3_valid   (st_valid[2]),
    .st4_valid   (st_valid[3]),
    .st_bx_first (st_bx_first),
    .cand_word   (cand_word),
    .cand_valid  (cand_valid),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #6.2375 clk_core = ~clk_core;
  always #25 clk_reg = ~clk_reg;

  // CONTROL OUTPUTS
  always @(negedge clk_core)
    if (watching && $isunknown({cand_valid, cand_word, reg_ack, reg_rdata, scan_out})) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown after reset at %0.1f ns: cand_valid %b cand_word %h reg_ack %b reg_rdata %h scan_out %b",
                 $realtime, cand_valid, cand_word, reg_ack, reg_rdata, scan_out);
    end

  task automatic apply_reset();
    rst_core_n = 0;
    rst_reg_n = 0;
    #200;
    rst_core_n = 1;
    rst_reg_n = 1;
    #100;
  endtask

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    for (int i = 0; i < 40 && reg_ack !== 1'b1; i++)
      @(negedge clk_reg);
    reg_req = 0;
    @(negedge clk_reg);
  endtask

  // Inputs are known from the start, the state is not.
  initial begin
    st_seg = '{default: '0};
    st_valid = '0;
    st_bx_first = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    #30;
    apply_reset();
    watching = 1;

    // idle crossings while halted, then register reads and a halted write
    repeat (10) begin
      @(negedge clk_core);
      st_bx_first = ~st_bx_first;
      st_valid = '1;
    end
    access(0, 16'h0000, 32'd0);
    access(0, 16'h0002, 32'd0);
    access(0, 16'h0010, 32'd0);
    access(1, 16'h0001, 32'd0);
    repeat (40) @(negedge clk_core);

    if (unknown == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
