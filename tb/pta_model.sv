package pta_model_pkg;

  // CROSSING AND RESULT TYPES
  typedef struct packed {
    logic [3:0][1:0][101:0] seg;      // [station - 1][cycle]
    logic [3:0][1:0]        valid;
  } crossing_t;

  typedef struct packed {
    logic        valid1;
    logic [39:0] word1;
    logic        valid2;
    logic [39:0] word2;
    logic [2:0]  seeds;
    logic [2:0]  tracks;
    logic [1:0]  candidates;
    logic [1:0]  out_of_range;
  } result_t;

  typedef struct {
    bit          linked;
    int          station;                // 1 or 2
    int          cycle;                  // 0 A, 1 B
    logic [3:0]  pattern;
    int          stations;
    int          quality_sum;
    int          matched [4];            // segment index per station, -1 when none
    longint      curvature;
    longint      velocity;
    logic [39:0] word;
    bit          out_of_range;
  } track_t;

  // SEGMENT FIELDS
  function automatic logic [33:0] segment(crossing_t x, int station, int index);
    logic [101:0] bus;
    bus = x.seg[station - 1][index / 3];
    return bus[(index % 3) * 34 +: 34];
  endfunction

  function automatic int position(logic [33:0] s);
    return int'($signed(s[33:21]));
  endfunction

  function automatic int bending(logic [33:0] s);
    return int'($signed(s[20:11]));
  endfunction

  function automatic int quality(logic [33:0] s);
    return int'(s[10:8]);
  endfunction

  function automatic int seg_time(logic [33:0] s);
    return int'(s[7:0]);
  endfunction

  function automatic logic [33:0] make_segment(int pos, int bend, int qual, int t);
    logic [33:0] s;
    s[33:21] = pos[12:0];
    s[20:11] = bend[9:0];
    s[10:8]  = qual[2:0];
    s[7:0]   = t[7:0];
    return s;
  endfunction

  function automatic int pattern_index(logic [3:0] pattern);
    case (pattern)
      4'b0011: return 0;
      4'b0101: return 1;
      4'b0110: return 2;
      4'b0111: return 3;
      4'b1001: return 4;
      4'b1010: return 5;
      4'b1011: return 6;
      4'b1101: return 7;
      4'b1110: return 8;
      4'b1111: return 9;
      default: return -1;
    endcase
  endfunction

  // Window table of a seed station and target station: T12 T13 T14 T23 T24
  function automatic int table_number(int seed_station, int target);
    return (seed_station == 1) ? target - 2 : target;
  endfunction

  function automatic int abs_value(int v);
    return (v < 0) ? -v : v;
  endfunction

  class pta_model;
    bit [31:0] window [5][512];
    bit [11:0] weight [10][12];
    bit [7:0]  momentum [1024];
    bit [7:0]  velocity [1024];

    // rows that a prediction indexed
    bit used_window [5][512];
    bit used_pattern [10];
    bit used_momentum [1024];
    bit used_velocity [1024];

    track_t tracks [4];

    function new();
      clear_usage();
    endfunction

    function void clear_usage();
      foreach (used_window[t, r]) used_window[t][r] = 0;
      foreach (used_pattern[p]) used_pattern[p] = 0;
      foreach (used_momentum[r]) used_momentum[r] = 0;
      foreach (used_velocity[r]) used_velocity[r] = 0;
    endfunction

    function bit present(crossing_t x, int station, int index);
      if (!x.valid[station - 1][index / 3])
        return 0;
      return quality(segment(x, station, index)) != 0;
    endfunction

    // WINDOW TEST AND FIT FOR ONE SEED
    function track_t link(crossing_t x, int station, int cycle);
      track_t      tr;
      logic [33:0] seed;
      logic [33:0] target;
      logic [9:0]  bend;
      int          row;
      int          targets [$];
      logic [27:0] c28;
      logic [23:0] v24;

      seed = segment(x, station, 3 * cycle);
      bend = seed[20:11];
      row = int'(bend[9:1]);
      tr.linked = 0;
      tr.station = station;
      tr.cycle = cycle;
      tr.pattern = 4'b0001 << (station - 1);
      tr.quality_sum = quality(seed);
      for (int k = 0; k < 4; k++)
        tr.matched[k] = -1;
      tr.matched[station - 1] = 3 * cycle;
      if (station == 1)
        targets.push_back(2);
      targets.push_back(3);
      targets.push_back(4);

      foreach (targets[n]) begin
        int          tbl;
        bit [31:0]   entry;
        int          centre;
        int          half_width;
        int          tolerance;
        int          best;
        int          best_distance;
        tbl = table_number(station, targets[n]);
        used_window[tbl][row] = 1;
        entry = window[tbl][row];
        centre = int'($signed(entry[31:19]));
        half_width = int'(entry[18:8]);
        tolerance = int'(entry[7:0]);
        best = -1;
        best_distance = 0;
        for (int index = 0; index < 6; index++) begin
          int distance;
          if (!present(x, targets[n], index))
            continue;
          target = segment(x, targets[n], index);
          distance = abs_value(position(target) - (position(seed) + centre));
          if (distance > half_width)
            continue;
          if (abs_value(seg_time(target) - seg_time(seed)) > tolerance)
            continue;
          if (best < 0 || distance < best_distance) begin
            best = index;
            best_distance = distance;
          end
        end
        if (best >= 0) begin
          tr.linked = 1;
          tr.matched[targets[n] - 1] = best;
          tr.pattern[targets[n] - 1] = 1'b1;
          tr.quality_sum += quality(segment(x, targets[n], best));
        end
      end

      if (!tr.linked)
        return tr;

      tr.stations = $countones(tr.pattern);
      tr.curvature = 0;
      tr.velocity = 0;
      begin
        int p;
        p = pattern_index(tr.pattern);
        used_pattern[p] = 1;
        for (int k = 1; k <= 4; k++) begin
          logic [33:0] s;
          if (!tr.pattern[k - 1])
            continue;
          s = segment(x, k, tr.matched[k - 1]);
          tr.curvature += longint'($signed(weight[p][3 * (k - 1)])) * position(s);
          tr.curvature += longint'($signed(weight[p][3 * (k - 1) + 1])) * bending(s);
          tr.velocity += longint'($signed(weight[p][3 * (k - 1) + 2])) * seg_time(s);
        end
      end

      c28 = tr.curvature[27:0];
      v24 = tr.velocity[23:0];
      tr.out_of_range = (c28[27:20] != {8{c28[19]}});
      tr.word[39:32] = momentum[c28[19:10]];
      tr.word[31:24] = velocity[v24[17:8]];
      tr.word[23:11] = seed[33:21];
      tr.word[10:7] = tr.pattern;
      tr.word[6:4] = seed[10:8];
      tr.word[3] = (station == 2);
      tr.word[2] = cycle[0];
      tr.word[1] = c28[27];
      tr.word[0] = tr.out_of_range;
      return tr;
    endfunction

    // RANKING
    function bit ranks_above(track_t a, track_t b);
      if (a.stations != b.stations)
        return a.stations > b.stations;
      if (a.quality_sum != b.quality_sum)
        return a.quality_sum > b.quality_sum;
      if (a.station != b.station)
        return a.station < b.station;
      return a.cycle < b.cycle;
    endfunction

    function bit shares_segment(track_t a, track_t b);
      for (int k = 0; k < 4; k++)
        if (a.matched[k] >= 0 && a.matched[k] == b.matched[k])
          return 1;
      return 0;
    endfunction

    // WHOLE CROSSING
    function result_t predict(crossing_t x);
      result_t  r;
      track_t   linked [$];
      track_t   survivors [$];
      int       n;

      r = '0;
      n = 0;
      // seed order: station 1 A, station 2 A, station 1 B, station 2 B
      for (int cycle = 0; cycle < 2; cycle++)
        for (int station = 1; station <= 2; station++) begin
          if (!present(x, station, 3 * cycle))
            continue;
          r.seeds += 1;
          tracks[n] = link(x, station, cycle);
          if (tracks[n].linked) begin
            r.tracks += 1;
            linked.push_back(tracks[n]);
          end
          n++;
        end

      // insertion sort by rank, best first
      for (int i = 1; i < linked.size(); i++)
        for (int j = i; j > 0 && ranks_above(linked[j], linked[j - 1]); j--) begin
          track_t swap;
          swap = linked[j];
          linked[j] = linked[j - 1];
          linked[j - 1] = swap;
        end

      foreach (linked[i]) begin
        bit dropped;
        dropped = 0;
        foreach (survivors[j])
          if (shares_segment(linked[i], survivors[j]))
            dropped = 1;
        if (!dropped)
          survivors.push_back(linked[i]);
      end

      if (survivors.size() > 0) begin
        r.valid1 = 1;
        r.word1 = survivors[0].word;
        used_momentum[code_of(survivors[0].curvature)] = 1;
        used_velocity[int'(survivors[0].velocity[17:8])] = 1;
        r.candidates += 1;
        r.out_of_range += survivors[0].out_of_range;
      end
      if (survivors.size() > 1) begin
        r.valid2 = 1;
        r.word2 = survivors[1].word;
        used_momentum[code_of(survivors[1].curvature)] = 1;
        used_velocity[int'(survivors[1].velocity[17:8])] = 1;
        r.candidates += 1;
        r.out_of_range += survivors[1].out_of_range;
      end
      return r;
    endfunction

    function int code_of(longint curvature);
      return int'(curvature[19:10]);
    endfunction

  endclass

endpackage
