module pjd_lane_deposit (
  input  logic [63:0]     mask,
  input  logic [3:1][5:0] bases,
  input  logic [63:0]     data,
  output logic [63:0]     spread
);

  // mask bits below x, where the count below its block of 16 comes registered, because a
  // full count would take longer than the data
  function automatic logic [5:0] below(input logic [63:0] bits, input logic [3:1][5:0] counts,
                                       input int x);
    logic [15:0] part;
    part = bits[(x / 16) * 16 +: 16] & 16'((32'd1 << (x % 16)) - 1);
    return ((x >= 16) ? counts[x / 16] : 6'd0) + 6'($countones(part));
  endfunction

  // a block of n bits that starts after c mask bits holds its input turned by c mod n;
  // each output picks the upper or the lower half's bit as the turn asks
  logic [6:0][63:0] stage;

  always_comb begin
    int   n;
    int   h;
    logic [5:0] lower;
    logic [5:0] upper;
    stage = '0;
    stage[6] = data;
    for (int level = 6; level >= 1; level--) begin
      n = 1 << level;
      h = n >> 1;
      for (int b = 0; b < (64 >> level); b++) begin
        lower = below(mask, bases, b * n) & 6'(n - 1);
        upper = below(mask, bases, b * n + h) & 6'(n - 1);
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
