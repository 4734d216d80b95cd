module pjd_idct
  import pjd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             dq_valid,
  output logic             dq_ready,
  input  logic [3:0]       dq_group,
  input  logic [3:0][11:0] dq_coef,
  input  tag_t             dq_tag,

  output logic             px_valid,
  input  logic             px_ready,
  output logic [63:0]      px_row,
  output logic [2:0]       px_y,
  output tag_t             px_tag,

  output logic             idle
);

  // zigzag index to natural position
  localparam logic [5:0] NATURAL [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // groups with a coefficient in the column
  function automatic logic [15:0] column_groups(input int column);
    logic [15:0] groups = '0;
    for (int k = 0; k < 64; k++)
      if (int'(NATURAL[k]) % 8 == column)
        groups[k / 4] = 1'b1;
    return groups;
  endfunction

  // groups whose last column is this one
  function automatic logic [15:0] closing_groups(input int column);
    logic [15:0] groups = '0;
    for (int g = 0; g < 16; g++) begin
      int last;
      last = 0;
      for (int i = 0; i < 4; i++)
        if (int'(NATURAL[4 * g + i]) % 8 > last)
          last = int'(NATURAL[4 * g + i]) % 8;
      if (last == column)
        groups[g] = 1'b1;
    end
    return groups;
  endfunction

  // rounding terms, added to the even half
  localparam logic signed [31:0] ROUND_COLUMN = 32'sd1024;
  localparam logic signed [31:0] ROUND_ROW = 32'sd16384 + (32'sd128 <<< 15);

  // four-slot sum as shift-and-add rows.
  // the odd half weights the slots by c3, c1, c7 and c5, the even half by c4, c2 and c6.
  function automatic logic signed [31:0] dot(input logic signed [3:0][16:0] operand,
                                             input logic odd,
                                             input logic signed [31:0] round);
    logic signed [31:0] a, b, c, d;
    a = 32'($signed(operand[0]));
    b = 32'($signed(operand[1]));
    c = 32'($signed(operand[2]));
    d = 32'($signed(operand[3]));
    return (a <<< 12) - (a <<< 10) + (odd ? (a <<< 8) : -(a <<< 8)) + (a <<< 6) + (a <<< 4)
         - (odd ? (a <<< 1) : 32'sd0)
         + (b <<< 12) - (b <<< 6) - (odd ? (b <<< 4) : (b <<< 8)) + (odd ? b : (b <<< 3))
         + (odd ? (c <<< 10) : (c <<< 11)) - (odd ? (c <<< 8) : (c <<< 9)) + (c <<< 5) - c
         + (d <<< 11) + (d <<< 8) - (d <<< 5) + (d <<< 2)
         + (odd ? 32'sd0 : round);
  endfunction

  // slot operands by phase.
  // phase 2y gives the odd half O[y] and phase 2y+1 the even half E[y].
  function automatic logic signed [3:0][16:0] select(input logic signed [7:0][15:0] v,
                                                     input logic [2:0] phase);
    logic signed [16:0] w [8];
    logic signed [3:0][16:0] operand;
    for (int i = 0; i < 8; i++)
      w[i] = 17'($signed(v[i]));
    case (phase)
      3'd0: operand = {w[5], w[7], w[1], w[3]};
      3'd1: operand = {17'sd0, w[6], w[2], w[0] + w[4]};
      3'd2: operand = {-w[7], -w[3], -w[5], w[1]};
      3'd3: operand = {17'sd0, w[2], -w[6], w[0] - w[4]};
      3'd4: operand = {w[1], w[5], -w[3], w[7]};
      3'd5: operand = {17'sd0, -w[2], w[6], w[0] - w[4]};
      3'd6: operand = {-w[3], w[1], -w[7], w[5]};
      default: operand = {17'sd0, -w[6], -w[2], w[0] + w[4]};
    endcase
    return operand;
  endfunction

  // input block and scoreboard
  logic signed [11:0] block [64];
  logic [15:0]        filled;
  tag_t               block_tag;

  logic        advance;
  logic [2:0]  column;
  logic [2:0]  phase;
  logic        real_block;
  logic        last_real;
  logic [7:0]  column_ready;
  logic        at_boundary;
  logic        start_real;
  logic        start_bubble;
  logic        issue;
  logic        issue_real;
  logic [15:0] release_groups;
  logic        group_write;

  always_comb
    for (int u = 0; u < 8; u++)
      column_ready[u] = &(filled | ~column_groups(u));

  assign dq_ready = ~filled[dq_group];
  assign group_write = dq_valid & dq_ready;

  // output stall freezes all stages
  assign advance = ~(px_valid & ~px_ready);

  assign at_boundary = (column == 3'd0) && (phase == 3'd0);
  assign start_real = column_ready[0];
  assign start_bubble = ~column_ready[0] & ~(|filled) & ~dq_valid & last_real;
  assign issue = advance & (at_boundary ? (start_real | start_bubble)
                                        : (phase != 3'd0 || !real_block || column_ready[column]));
  assign issue_real = at_boundary ? start_real : real_block;

  always_comb begin
    release_groups = '0;
    for (int u = 0; u < 8; u++)
      if (int'(column) == u)
        release_groups = closing_groups(u);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int n = 0; n < 64; n++)
        block[n] <= '0;
      block_tag <= '0;
    end else if (group_write) begin
      for (int k = 0; k < 64; k++)
        if (int'(dq_group) == k / 4)
          block[NATURAL[k]] <= dq_coef[k % 4];
      if (dq_group == 4'd0)
        block_tag <= dq_tag;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      filled <= '0;
    else
      filled <= (filled & ~((issue && issue_real && phase == 3'd0) ? release_groups : 16'd0))
              | (group_write ? 16'd1 << dq_group : 16'd0);

  // column sequencer
  tag_t column_tag;
  tag_t transpose_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column <= '0;
      phase <= '0;
      real_block <= 1'b0;
      last_real <= 1'b0;
      column_tag <= '0;
      transpose_tag <= '0;
    end else if (issue) begin
      {column, phase} <= {column, phase} + 6'd1;
      if (at_boundary) begin
        real_block <= start_real;
        last_real <= start_real;
        if (start_real)
          column_tag <= block_tag;
      end
      if (issue_real && column == 3'd4 && phase == 3'd0)
        transpose_tag <= column_tag;
    end

  // copying a column out whole releases its groups at once
  logic signed [7:0][15:0] column_values;
  logic                    column_active0;
  logic                    column_real0;
  logic [2:0]              column_phase0;
  logic [2:0]              column_index0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      column_values <= '0;
    else if (issue && phase == 3'd0)
      for (int v = 0; v < 8; v++)
        column_values[v] <= 16'(block[8 * v + int'(column)]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_active0 <= 1'b0;
      column_real0 <= 1'b0;
      column_phase0 <= '0;
      column_index0 <= '0;
    end else if (advance) begin
      column_active0 <= issue;
      column_real0 <= issue_real;
      column_phase0 <= phase;
      column_index0 <= column;
    end

  // column pass operands
  logic signed [3:0][16:0] column_operand;
  logic                    column_active1;
  logic                    column_real1;
  logic [2:0]              column_phase1;
  logic [2:0]              column_index1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_operand <= '0;
      column_active1 <= 1'b0;
      column_real1 <= 1'b0;
      column_phase1 <= '0;
      column_index1 <= '0;
    end else if (advance) begin
      column_operand <= select(column_values, column_phase0);
      column_active1 <= column_active0;
      column_real1 <= column_real0;
      column_phase1 <= column_phase0;
      column_index1 <= column_index0;
    end

  // column pass sum
  logic signed [26:0] column_sum;
  logic               column_active2;
  logic               column_real2;
  logic [2:0]         column_phase2;
  logic [2:0]         column_index2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_sum <= '0;
      column_active2 <= 1'b0;
      column_real2 <= 1'b0;
      column_phase2 <= '0;
      column_index2 <= '0;
    end else if (advance) begin
      column_sum <= 27'(dot(column_operand, ~column_phase1[0], ROUND_COLUMN));
      column_active2 <= column_active1;
      column_real2 <= column_real1;
      column_phase2 <= column_phase1;
      column_index2 <= column_index1;
    end

  // column butterfly, t[y] to entry 7-y and t[7-y] to entry y
  logic signed [26:0]      column_odd;
  logic signed [7:0][15:0] entry;
  logic signed [26:0]      column_plus;
  logic signed [26:0]      column_minus;
  logic [1:0]              column_y;

  assign column_plus = column_sum + column_odd;
  assign column_minus = column_sum - column_odd;
  assign column_y = column_phase2[2:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_odd <= '0;
      entry <= '0;
    end else if (advance && column_active2) begin
      if (!column_phase2[0])
        column_odd <= column_sum;
      else begin
        entry[3'd7 - column_y] <= column_plus[26:11];
        entry[column_y] <= column_minus[26:11];
      end
    end

  // shift stage
  logic       column_active3;
  logic       column_real3;
  logic [2:0] column_phase3;
  logic [2:0] column_index3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_active3 <= 1'b0;
      column_real3 <= 1'b0;
      column_phase3 <= '0;
      column_index3 <= '0;
    end else if (advance) begin
      column_active3 <= column_active2;
      column_real3 <= column_real2;
      column_phase3 <= column_phase2;
      column_index3 <= column_index2;
    end

  // transpose array.
  // a block enters column by column in one direction and leaves row by row in the other,
  // and the direction flips after every block.
  logic signed [15:0]      grid [8][8];
  logic                    vertical;
  logic                    transpose_valid;
  logic                    shift;
  logic signed [7:0][15:0] exit_row;
  logic signed [7:0][15:0] row_values;

  assign shift = advance & column_active3 & (column_phase3 == 3'd7);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          grid[r][c] <= '0;
    end else if (shift) begin
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          if (vertical)
            grid[r][c] <= (r == 0) ? entry[c] : grid[r - 1][c];
          else
            grid[r][c] <= (c == 0) ? entry[r] : grid[r][c - 1];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vertical <= 1'b0;
      transpose_valid <= 1'b0;
    end else if (shift && column_index3 == 3'd7) begin
      vertical <= ~vertical;
      transpose_valid <= column_real3;
    end

  always_comb
    for (int i = 0; i < 8; i++)
      exit_row[i] = vertical ? grid[7][i] : grid[i][7];

  always_comb
    for (int u = 0; u < 8; u++)
      row_values[u] = exit_row[7 - u];

  // row pass operands, read at the exit
  logic signed [3:0][16:0] row_operand;
  logic                    row_valid1;
  logic [2:0]              row_phase1;
  logic [2:0]              row_index1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_operand <= '0;
      row_valid1 <= 1'b0;
      row_phase1 <= '0;
      row_index1 <= '0;
    end else if (advance) begin
      row_operand <= select(row_values, column_phase3);
      row_valid1 <= column_active3 & transpose_valid;
      row_phase1 <= column_phase3;
      row_index1 <= column_index3;
    end

  // row pass sum
  logic signed [31:0] row_sum;
  logic               row_valid2;
  logic [2:0]         row_phase2;
  logic [2:0]         row_index2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_sum <= '0;
      row_valid2 <= 1'b0;
      row_phase2 <= '0;
      row_index2 <= '0;
    end else if (advance) begin
      row_sum <= dot(row_operand, ~row_phase1[0], ROUND_ROW);
      row_valid2 <= row_valid1;
      row_phase2 <= row_phase1;
      row_index2 <= row_index1;
    end

  // clamp to a sample, the level shift is in the rounding term
  function automatic logic [7:0] clamp(input logic signed [31:0] sum);
    logic signed [16:0] level;
    level = sum[31:15];
    if (level < 0)
      return 8'd0;
    if (level > 255)
      return 8'd255;
    return level[7:0];
  endfunction

  // row butterfly
  logic signed [31:0] row_odd;
  logic signed [31:0] row_plus;
  logic signed [31:0] row_minus;

  assign row_plus = row_sum + row_odd;
  assign row_minus = row_sum - row_odd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_odd <= '0;
      px_row <= '0;
      px_valid <= 1'b0;
      px_y <= '0;
      px_tag <= '0;
    end else begin
      if (px_valid && px_ready)
        px_valid <= 1'b0;
      if (advance && row_valid2) begin
        if (!row_phase2[0])
          row_odd <= row_sum;
        else begin
          for (int x = 0; x < 4; x++) begin
            if (row_phase2[2:1] == 2'(x)) begin
              px_row[8 * x +: 8] <= clamp(row_plus);
              px_row[8 * (7 - x) +: 8] <= clamp(row_minus);
            end
          end
        end
        if (row_phase2 == 3'd7) begin
          px_valid <= 1'b1;
          px_y <= row_index2;
          if (row_index2 == 3'd0)
            px_tag <= transpose_tag;
        end
      end
    end

  assign idle = ~(|filled) & at_boundary & ~last_real
              & ~column_active0 & ~column_active1 & ~column_active2 & ~column_active3
              & ~transpose_valid & ~row_valid1 & ~row_valid2 & ~px_valid;

endmodule
