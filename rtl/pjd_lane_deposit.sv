module pjd_lane_deposit (
  input  logic [63:0] mask,
  input  logic [63:0] data,
  output logic [63:0] spread
);

  // block popcounts of the mask, for every aligned block size
  logic [6:0][63:0][6:0] ones;

  always_comb begin
    ones = '0;
    for (int p = 0; p < 64; p++) begin
      ones[0][p] = {6'd0, mask[p]};
    end
    for (int level = 1; level <= 6; level++) begin
      for (int b = 0; b < (64 >> level); b++) begin
        ones[level][b] = ones[level-1][2*b] + ones[level-1][2*b+1];
      end
    end
  end

  // a block of n bits that starts after c mask bits holds its input turned by c mod n;
  // each output picks the upper or the lower half's bit as the turn asks
  logic [6:0][63:0][5:0] turn;
  logic [6:0][63:0]      stage;

  always_comb begin
    int   n;
    int   h;
    logic [5:0] lower;
    logic [5:0] upper;
    turn = '0;
    stage = '0;
    stage[6] = data;
    for (int level = 6; level >= 1; level--) begin
      n = 1 << level;
      h = n >> 1;
      for (int b = 0; b < (64 >> level); b++) begin
        lower = turn[level][b] & 6'(n - 1);
        upper = (turn[level][b] + ones[level-1][2*b][5:0]) & 6'(n - 1);
        turn[level-1][2*b] = lower & 6'(h - 1);
        turn[level-1][2*b+1] = upper & 6'(h - 1);
        for (int j = 0; j < h; j++) begin
          stage[level-1][b*n + j] = (((6'(j) - lower) & 6'(n - 1)) >= 6'(h))
                                  ? stage[level][b*n + j + h] : stage[level][b*n + j];
          stage[level-1][b*n + h + j] = (((6'(j) - upper) & 6'(n - 1)) >= 6'(h))
                                      ? stage[level][b*n + j + h] : stage[level][b*n + j];
        end
      end
    end
    spread = stage[0];
  end

endmodule
