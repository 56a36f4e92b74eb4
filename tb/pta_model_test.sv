module pta_model_test;
  import pta_model_pkg::*;

  pta_model  model;
  crossing_t x;
  result_t   r;
  int        errors = 0;

  function automatic bit [31:0] window_entry(int centre, int half_width, int tolerance);
    bit [31:0] e;
    e[31:19] = centre[12:0];
    e[18:8] = half_width[10:0];
    e[7:0] = tolerance[7:0];
    return e;
  endfunction

  function automatic void put(ref crossing_t c, input int station, input int index, input logic [33:0] s);
    c.seg[station - 1][index / 3][(index % 3) * 34 +: 34] = s;
  endfunction

  task automatic expect_result(string name, result_t got, logic v1, logic [39:0] w1, logic v2, logic [39:0] w2,
                               int seeds, int tracks, int candidates, int out_of_range);
    if (got.valid1 !== v1 || got.word1 !== w1 || got.valid2 !== v2 || got.word2 !== w2 ||
        got.seeds != seeds || got.tracks != tracks || got.candidates != candidates || got.out_of_range != out_of_range) begin
      $display("MODEL %s: got %b %h %b %h seeds %0d tracks %0d cand %0d oor %0d", name,
               got.valid1, got.word1, got.valid2, got.word2, got.seeds, got.tracks, got.candidates, got.out_of_range);
      $display("MODEL %s: exp %b %h %b %h seeds %0d tracks %0d cand %0d oor %0d", name,
               v1, w1, v2, w2, seeds, tracks, candidates, out_of_range);
      errors++;
    end
  endtask

  initial begin
    model = new();
    foreach (model.window[t, row]) model.window[t][row] = 0;
    foreach (model.weight[p, w]) model.weight[p][w] = 0;
    foreach (model.momentum[i]) model.momentum[i] = 8'(i ^ 8'h5A);
    foreach (model.velocity[i]) model.velocity[i] = 8'(i + 3);

    // BEST MATCH ON EQUAL DISTANCE
    model.window[0][10] = window_entry(30, 10, 5);
    model.weight[0][0] = 2;
    model.weight[0][1] = 1;
    model.weight[0][2] = 3;
    model.weight[0][3] = -1;
    model.weight[0][5] = 1;
    model.momentum[0] = 8'hA5;
    model.velocity[0] = 8'h3C;
    x = '0;
    x.valid = 8'b00_00_01_01;
    put(x, 1, 0, make_segment(100, 20, 5, 50));
    put(x, 2, 0, make_segment(125, 7, 4, 50));
    put(x, 2, 1, make_segment(135, 0, 3, 52));
    r = model.predict(x);
    expect_result("tie on distance", r, 1, 40'ha53c0321d0, 0, 0, 2, 1, 1, 0);

    // Valid low hides a matching segment
    x.valid[1][0] = 0;
    r = model.predict(x);
    expect_result("valid low", r, 0, 0, 0, 0, 1, 0, 0, 0);

    // Time tolerance exceeded by one
    x.valid[1][0] = 1;
    put(x, 2, 0, make_segment(125, 7, 4, 56));
    put(x, 2, 1, make_segment(135, 7, 4, 44));
    r = model.predict(x);
    expect_result("time tolerance", r, 0, 0, 0, 0, 2, 0, 0, 0);

    // CURVATURE OF 2^24 IS OUT OF RANGE
    foreach (model.window[t, row]) model.window[t][row] = 0;
    foreach (model.weight[p, w]) model.weight[p][w] = 0;
    for (int k = 0; k < 4; k++)
      model.weight[9][3 * k] = 12'h800;
    model.momentum[0] = 8'h11;
    model.velocity[0] = 8'h22;
    x = '0;
    x.valid = 8'b01_01_01_01;
    for (int k = 1; k <= 4; k++)
      put(x, k, 0, make_segment(-2048, 0, 7, 9));
    r = model.predict(x);
    expect_result("curvature 2^24", r, 1, 40'h1122c007f1, 0, 0, 2, 2, 1, 1);

    // Code of +600 is out of range and wraps
    foreach (model.weight[p, w]) model.weight[p][w] = 0;
    model.weight[0][0] = 1024;
    model.momentum[600] = 8'h77;
    x = '0;
    x.valid = 8'b00_00_01_01;
    put(x, 1, 0, make_segment(600, 0, 2, 0));
    put(x, 2, 2, make_segment(600, 0, 1, 0));
    r = model.predict(x);
    expect_result("code 600", r, 1, {8'h77, 8'h22, 13'd600, 4'b0011, 3'd2, 4'b0001}, 0, 0, 1, 1, 1, 1);

    // GHOST TEST KEEPS THE CYCLE
    // P uses slot 0 of cycle A on every station and Q uses slot 0 of cycle B on stations 2 to 4.
    foreach (model.window[t, row]) model.window[t][row] = window_entry(0, 20, 10);
    foreach (model.weight[p, w]) model.weight[p][w] = 0;
    x = '0;
    x.valid = 8'b11_11_11_01;
    for (int k = 1; k <= 4; k++)
      put(x, k, 0, make_segment(-1000, 0, 6, 10));
    for (int k = 2; k <= 4; k++)
      put(x, k, 3, make_segment(4000, 0, 3, 10));
    r = model.predict(x);
    expect_result("ghost cycle", r,
                  1, {8'h11, 8'h22, 13'(-1000), 4'b1111, 3'd6, 4'b0000},
                  1, {8'h11, 8'h22, 13'd4000, 4'b1110, 3'd3, 4'b1100}, 3, 3, 2, 0);

    // Tie on stations and quality: station 1 B ranks above station 2 A
    foreach (model.window[t, row]) model.window[t][row] = window_entry(0, 20, 10);
    x = '0;
    x.valid = 8'b01_01_01_11;
    put(x, 2, 0, make_segment(500, 0, 4, 10));
    put(x, 3, 0, make_segment(505, 0, 4, 10));
    put(x, 1, 3, make_segment(-500, 0, 4, 10));
    put(x, 3, 1, make_segment(-505, 0, 4, 10));
    r = model.predict(x);
    expect_result("tie order", r,
                  1, {8'h11, 8'h22, 13'(-500), 4'b0101, 3'd4, 4'b0100},
                  1, {8'h11, 8'h22, 13'd500, 4'b0110, 3'd4, 4'b1000}, 2, 2, 2, 0);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL: %0d cases", errors);
    $finish;
  end

endmodule
