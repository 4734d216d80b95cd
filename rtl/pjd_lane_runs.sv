module pjd_lane_runs (
  input  logic [63:0]      zero,
  output logic [15:0][6:0] place
);

  // lists of the first set positions of ever larger groups, merged in pairs;
  // a group of 2^n keeps min(2^n, 16) entries of n bits, its own offset implied
  for (genvar level = 0; level <= 6; level++) begin : g_level
    localparam int SIZE = 1 << level;
    localparam int GROUPS = 64 >> level;
    localparam int ENTRIES = (SIZE < 16) ? SIZE : 16;
    localparam int WIDTH = (level == 0) ? 1 : level;
    localparam int COUNT_W = $clog2(ENTRIES + 1);

    logic [GROUPS-1:0][ENTRIES-1:0][WIDTH-1:0] list;
    logic [GROUPS-1:0][COUNT_W-1:0]            count;

    if (level == 0) begin : g_leaf
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign list[g] = '0;
        assign count[g] = zero[g];
      end
    end else begin : g_merge
      localparam int HALF = (SIZE / 2 < 16) ? SIZE / 2 : 16;
      localparam int HALF_CW = $clog2(HALF + 1);

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [HALF-1:0][WIDTH-1:0]    low;
        logic [ENTRIES-1:0][WIDTH-1:0] high;
        logic [HALF_CW-1:0]            low_count;
        logic [HALF_CW-1:0]            high_count;
        logic [HALF_CW:0]              sum;

        assign low_count = g_level[level-1].count[2*g];
        assign high_count = g_level[level-1].count[2*g+1];

        // entries of the upper half gain the top bit, and slide up behind the lower half's
        always_comb begin
          logic [ENTRIES-1:0][WIDTH-1:0] upper;
          upper = '0;
          for (int i = 0; i < HALF; i++) begin
            low[i] = WIDTH'(g_level[level-1].list[2*g][i]);
            upper[i] = WIDTH'(g_level[level-1].list[2*g+1][i]) | WIDTH'(SIZE / 2);
            if (level == 1) begin
              low[i] = '0;
              upper[i] = WIDTH'(1);
            end
          end
          high = upper << (WIDTH * low_count);
          for (int i = 0; i < ENTRIES; i++) begin
            list[g][i] = (i < HALF && i < low_count) ? low[i] : high[i];
          end
        end

        assign sum = low_count + high_count;
        assign count[g] = (int'(sum) > ENTRIES) ? COUNT_W'(ENTRIES) : COUNT_W'(sum);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      place[i] = (i < g_level[6].count[0]) ? {1'b0, g_level[6].list[0][i]} : 7'd64;
    end
  end

endmodule
