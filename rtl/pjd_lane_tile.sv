module pjd_lane_tile (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              step,
  input  logic [63:0][11:0] tile_in,
  input  logic [63:0]       write,
  input  logic [11:0]       write_value,
  input  logic [11:0]       write_dc,
  input  logic [63:0]       refine,
  input  logic [3:0]        al,
  output logic [63:0][11:0] tile,
  output logic [63:0]       live,
  output logic [63:0][11:0] tile_out
);

  logic [63:0][11:0] tile_q;
  logic [63:0]       live_q;

  // bit masks of the refined bit position
  logic [11:0] at_al;
  logic [11:0] above_al;
  logic [11:0] from_al;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      at_al[j] = 4'(j) == al;
      above_al[j] = 4'(j) > al;
      from_al[j] = 4'(j) >= al;
    end
  end

  // a refined coefficient moves one step of 2^al away from zero, unless that bit is set already;
  // below zero the step borrows through the zeros from al up, and set bits below al, which a
  // scan sequence with unmatched ah and al can leave, take no part
  logic [63:0][11:0] flip;
  logic [63:0][11:0] next;

  always_comb begin
    logic       seen;
    logic       negative;
    for (int k = 0; k < 64; k++) begin
      seen = 1'b0;
      negative = tile_q[k][11];
      for (int j = 0; j < 12; j++) begin
        flip[k][j] = (at_al[j] && !tile_q[k][j]) || (negative && above_al[j] && !seen);
        seen = seen || (tile_q[k][j] && from_al[j]);
      end
      next[k] = write[k] ? ((k == 0) ? write_dc : write_value) : (tile_q[k] ^ (flip[k] & {12{refine[k]}}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_q <= '0;
    end else if (step) begin
      tile_q <= tile_in;
    end else begin
      tile_q <= next;
    end
  end

  // nonzero coefficients as the tile arrived, which is all a refinement reads, since the
  // lane's own writes stay behind its position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
    end else if (step) begin
      for (int k = 0; k < 64; k++) begin
        live_q[k] <= tile_in[k] != 12'd0;
      end
    end
  end

  // the hand-off carries this cycle's writes, since the step may come at the edge that lands
  // the last symbol
  assign tile = tile_q;
  assign live = live_q;
  assign tile_out = next;

endmodule
