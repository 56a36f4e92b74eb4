// Register port: four-phase handshake on clk_reg and the crossings into the core domain.
module config_port (
  input  logic        clk_reg,
  input  logic        reg_reset_n,       // synchronized
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        clk_core,
  input  logic        core_reset_n,      // synchronized
  output logic        core_request,      // synchronized into clk_core
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data,
  input  logic        core_settled       // clk_core, falls at once with the core reset
);

  // HANDSHAKE
  // A request is taken only when the previous one has finished in both domains, so the
  // held registers never change while the core may read them. While the core is in reset,
  // and until it has settled after the release, a request is not taken and a completion
  // clears the request without an acknowledge, so the master's held request is taken again
  // and performed after the release. core_settled reaches only the request register (through
  // take, while no request is held) and reg_ack (through finish, while one is held), so at
  // any edge at most one flop samples it.
  logic request;
  logic done;
  logic take;
  logic finish;

  assign take = reg_reset_n & reg_req & !reg_ack & !request & !done;
  assign finish = request & done;

  always_ff @(posedge clk_reg) begin
    if (take) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
    end else if (take & core_settled) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
    end else if (finish & core_settled) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data is captured only once done has crossed back, so it has been stable for two
  // clk_reg edges at least.
  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= held_write ? 32'd0 : core_read_data;
    end
  end

  // CROSSINGS
  // The core reset holds the request synchronizer's input low, so that after a short core reset the core
  // does not act on a request that the port had already finished before the reset.
  sync_2ff u_request_sync (
    .clk    (clk_core),
    .data   (request & core_reset_n),
    .synced (core_request)
  );

  sync_2ff u_done_sync (
    .clk    (clk_reg),
    .data   (core_done),
    .synced (done)
  );

endmodule
