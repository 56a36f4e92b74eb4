// Pattern weights, written from the register port and read by every lane.
module weight_file
  import dambulla_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [PATTERNS-1:0]                   write_enable,    // one pattern word at a time
  input  logic [3:0]                            number,
  input  logic [11:0]                           write_data,
  input  logic                                  read_enable,     // register read through lane 0's port
  input  logic [3:0]                            read_pattern,
  input  logic [LANES-1:0][PATTERNS-1:0]        lane_select,
  output logic [LANES-1:0][WEIGHTS-1:0][11:0]   lane_weights,
  output logic [11:0]                           read_data
);

  logic [PATTERNS-1:0][WEIGHTS-1:0][11:0] weights;

  // PATTERN WORDS
  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_pattern
    logic                     clk_word;
    logic [WEIGHTS-1:0][11:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[pattern]),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      for (int weight = 0; weight < WEIGHTS; weight++) begin
        if (number == 4'(weight)) begin
          word[weight] <= write_data;
        end
      end
    end

    assign weights[pattern] = word;
  end

  // READ PORTS
  logic [LANES-1:0][PATTERNS-1:0] select;

  always_comb begin
    select = lane_select;
    if (read_enable) begin
      select[0] = '0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        if (read_pattern == 4'(pattern)) begin
          select[0][pattern] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_weights[lane] = '0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        if (select[lane][pattern]) begin
          lane_weights[lane] = lane_weights[lane] | weights[pattern];
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      if (number == 4'(weight)) begin
        read_data = lane_weights[0][weight];
      end
    end
  end

endmodule
