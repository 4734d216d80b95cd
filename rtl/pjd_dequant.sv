module pjd_dequant
  import pjd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              be_take,
  input  logic [TILE_W-1:0] tile_in,
  input  tag_t              tag_in,
  output logic              ready,

  input  logic              qt_we,
  input  logic [5:0]        qt_addr,
  input  logic [63:0]       qt_wdata,

  output logic              dq_valid,
  input  logic              dq_ready,
  output logic [3:0]        dq_group,
  output logic [3:0][11:0]  dq_coef,
  output tag_t              dq_tag,

  output logic              idle
);

  // exit tile register
  logic [TILE_W-1:0] tile;
  tag_t              tag;
  logic              held;
  logic [3:0]        next_group;
  logic              issued_all;

  // table reads.
  // a read lands in the wrapper's flops two cycles after it is issued, and the
  // group is then scaled two coefficients a cycle, low half first.
  logic        read;
  logic        pending;
  logic [3:0]  pending_group;
  logic        landed;
  logic [3:0]  landed_group;
  logic        landed_last;
  logic        high_half;
  logic        output_free;
  logic        step;
  logic [63:0] entries;

  assign ready = ~held;
  assign output_free = ~dq_valid | dq_ready;
  assign step = landed & (high_half | output_free);

  // the next group may land once the current one is in its last cycle
  assign read = held & ~issued_all & ~qt_we & ~pending & (~landed | high_half | output_free);

  pjd_sram_64x64 u_qtab (
    .clk   (clk),
    .en    (qt_we | read),
    .we    (qt_we),
    .addr  (qt_we ? qt_addr : {tag.comp, next_group}),
    .wdata (qt_wdata),
    .rdata (entries)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tile <= '0;
      tag <= '0;
    end else if (be_take) begin
      tile <= tile_in;
      tag <= tag_in;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held <= 1'b0;
      next_group <= '0;
      issued_all <= 1'b0;
    end else begin
      if (be_take) begin
        held <= 1'b1;
        next_group <= '0;
        issued_all <= 1'b0;
      end else begin
        if (read) begin
          next_group <= next_group + 4'd1;
          issued_all <= next_group == 4'd15;
        end
        if (step && high_half && landed_last)
          held <= 1'b0;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending <= 1'b0;
      pending_group <= '0;
      landed <= 1'b0;
      landed_group <= '0;
      landed_last <= 1'b0;
      high_half <= 1'b0;
    end else begin
      pending <= read;
      if (read)
        pending_group <= next_group;
      if (step)
        high_half <= ~high_half;
      if (pending) begin
        landed <= 1'b1;
        landed_group <= pending_group;
        landed_last <= pending_group == 4'd15;
      end else if (step && high_half)
        landed <= 1'b0;
    end

  // saturating product.
  // an entry of 2048 or more saturates every nonzero coefficient, so eleven bits are multiplied.
  function automatic logic [11:0] scale(input logic signed [11:0] coefficient, input logic [15:0] entry);
    logic signed [23:0] product;
    product = coefficient * $signed({1'b0, entry[10:0]});
    if (entry[15:11] != 5'd0 && coefficient != 12'sd0)
      return coefficient[11] ? 12'h800 : 12'h7ff;
    if (product > 24'sd2047)
      return 12'h7ff;
    if (product < -24'sd2048)
      return 12'h800;
    return product[11:0];
  endfunction

  // coefficients picked during the read
  logic [3:0][11:0] coefficients;
  logic [1:0][11:0] half_coefficients;
  logic [1:0][15:0] half_entries;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      coefficients <= '0;
    else if (pending)
      coefficients <= tile[48 * pending_group +: 48];

  assign half_coefficients = high_half ? coefficients[3:2] : coefficients[1:0];
  assign half_entries = high_half ? entries[63:32] : entries[31:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dq_valid <= 1'b0;
      dq_group <= '0;
      dq_coef <= '0;
      dq_tag <= '0;
    end else begin
      if (dq_ready)
        dq_valid <= 1'b0;
      if (step) begin
        for (int i = 0; i < 2; i++)
          dq_coef[2 * high_half + i] <= scale(half_coefficients[i], half_entries[i]);
        if (high_half) begin
          dq_valid <= 1'b1;
          dq_group <= landed_group;
          dq_tag <= tag;
        end
      end
    end

  assign idle = ~held & ~pending & ~landed & ~dq_valid;

endmodule
