module pjd_rowbuf
  import pjd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              step,

  // tile leaving the last lane
  input  logic              exit_done,
  input  tag_t              exit_tag,
  input  logic [TILE_W-1:0] exit_tile,
  output logic              write_ready,

  // lane 0 staging tile
  input  logic              fill,
  input  logic [6:0]        fill_col,
  input  logic              fill_clear,
  output logic              entry_ready,
  output logic [TILE_W-1:0] entry_tile
);

  localparam int WORD_COEFS = 4;
  localparam int QUARTER_COEFS = 16;

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ
  } op_t;

  op_t        op_q;
  logic [1:0] quarter_q;
  logic       written_q;
  logic       filling_q;
  logic       full_q;
  logic [1:0] return_valid_q;
  logic [1:0] return_quarter_q [2];

  logic       want_write;
  logic       want_read;
  logic       last_quarter;

  assign want_write = exit_done && exit_tag.valid && !exit_tag.sink_be && !written_q;
  assign want_read = fill && !full_q && !filling_q;
  assign last_quarter = quarter_q == 2'd3;

  // port sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= IDLE;
      quarter_q <= 2'd0;
    end else begin
      unique case (op_q)
        IDLE: begin
          if (want_write) begin
            op_q <= WRITE;
          end else if (want_read) begin
            op_q <= READ;
          end
        end
        default: begin
          quarter_q <= quarter_q + 2'd1;
          if (last_quarter) begin
            op_q <= IDLE;
          end
        end
      endcase
    end
  end

  // write side
  // ready in the cycle of the fourth write, so that the step can take the tile on that edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else if (step || fill_clear) begin
      written_q <= 1'b0;
    end else if (op_q == WRITE && quarter_q == 2'd2) begin
      written_q <= 1'b1;
    end
  end

  assign write_ready = written_q;

  // read returns, two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= 2'b00;
      return_quarter_q[0] <= 2'd0;
      return_quarter_q[1] <= 2'd0;
    end else begin
      return_valid_q <= {return_valid_q[0], op_q == READ};
      return_quarter_q[0] <= quarter_q;
      return_quarter_q[1] <= return_quarter_q[0];
    end
  end

  logic capture_last;

  assign capture_last = return_valid_q[1] && return_quarter_q[1] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_q <= 1'b0;
      full_q <= 1'b0;
    end else if (fill_clear) begin
      filling_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      if (op_q == IDLE && !want_write && want_read) begin
        filling_q <= 1'b1;
      end else if (capture_last) begin
        filling_q <= 1'b0;
      end
      if (capture_last) begin
        full_q <= 1'b1;
      end else if (step) begin
        full_q <= 1'b0;
      end
    end
  end

  assign entry_ready = full_q;

  // sram ports
  logic       ram_en;
  logic       ram_we;
  logic [8:0] ram_addr;

  assign ram_en = op_q != IDLE;
  assign ram_we = op_q == WRITE;
  assign ram_addr = (op_q == WRITE) ? {exit_tag.bx, quarter_q} : {fill_col, quarter_q};

  // staging register
  logic [TILE_W-1:0] staging_q;
  logic [63:0]       ram_rdata [4];

  for (genvar j = 0; j < 4; j++) begin : u_ram_gen
    logic [63:0] wdata;

    for (genvar i = 0; i < WORD_COEFS; i++) begin : u_coef_gen
      localparam int K = WORD_COEFS * j + i;
      logic [COEF_W-1:0] coef;

      always_comb begin
        unique case (quarter_q)
          2'd0: coef = exit_tile[COEF_W*(K + 0*QUARTER_COEFS) +: COEF_W];
          2'd1: coef = exit_tile[COEF_W*(K + 1*QUARTER_COEFS) +: COEF_W];
          2'd2: coef = exit_tile[COEF_W*(K + 2*QUARTER_COEFS) +: COEF_W];
          default: coef = exit_tile[COEF_W*(K + 3*QUARTER_COEFS) +: COEF_W];
        endcase
      end

      assign wdata[16*i +: 16] = {{(16 - COEF_W){coef[COEF_W-1]}}, coef};
    end

    pjd_sram_512x64 u_ram (
      .clk   (clk),
      .en    (ram_en),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (wdata),
      .rdata (ram_rdata[j])
    );
  end

  for (genvar q = 0; q < 4; q++) begin : u_quarter_gen
    logic load_quarter;

    assign load_quarter = return_valid_q[1] && return_quarter_q[1] == 2'(q);

    for (genvar m = 0; m < QUARTER_COEFS; m++) begin : u_coef_gen
      localparam int K = QUARTER_COEFS * q + m;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          staging_q[COEF_W*K +: COEF_W] <= '0;
        end else if (fill_clear) begin
          staging_q[COEF_W*K +: COEF_W] <= '0;
        end else if (load_quarter) begin
          staging_q[COEF_W*K +: COEF_W] <= ram_rdata[m / WORD_COEFS][16*(m % WORD_COEFS) +: COEF_W];
        end
      end
    end
  end

  assign entry_tile = staging_q;

endmodule
