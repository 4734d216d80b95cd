module tb_pjd_idct;
  import pjd_pkg::*;

  localparam int MAX_BLOCKS = 4096;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             dq_valid;
  logic             dq_ready;
  logic [3:0]       dq_group;
  logic [3:0][11:0] dq_coef;
  tag_t             dq_tag;
  logic             px_valid;
  logic             px_ready;
  logic [63:0]      px_row;
  logic [2:0]       px_y;
  tag_t             px_tag;
  logic             idle;

  pjd_idct dut (.*);

  always #4 clk = ~clk;

  logic [11:0] coef_memory [MAX_BLOCKS * 64];
  logic [63:0] row_memory [MAX_BLOCKS * 8];
  int          blocks;
  string       coef_file;
  string       row_file;

  // traffic shape by test phase
  int  source_rate;
  int  sink_rate;
  int  gap_cycles;
  int  source_block;
  int  source_group;
  int  source_wait;
  int  sink_block;
  int  sink_row;
  int  errors;
  int  cycle;
  int  last_progress;
  int  first_row_cycle [MAX_BLOCKS];

  function automatic tag_t make_tag(int b);
    tag_t t;
    t = '0;
    t.valid = 1'b1;
    t.comp = 2'(b % 3);
    t.bx = 7'(b);
    t.by = 8'(b >> 7);
    t.first = (b % 5) == 0;
    return t;
  endfunction

  // group source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
      source_block <= 0;
      source_group <= 0;
      source_wait <= 0;
    end else begin
      if (dq_valid && dq_ready) begin
        dq_valid <= 1'b0;
        if (source_group == 15) begin
          source_group <= 0;
          source_block <= source_block + 1;
          source_wait <= gap_cycles;
        end else
          source_group <= source_group + 1;
      end
      if ((!dq_valid || dq_ready) && source_block < blocks) begin
        automatic int next_block = (dq_valid && dq_ready && source_group == 15) ? source_block + 1 : source_block;
        automatic int next_group = (dq_valid && dq_ready) ? (source_group + 1) % 16 : source_group;
        if (source_wait > 0)
          source_wait <= source_wait - 1;
        else if (next_block < blocks && !(dq_valid && dq_ready && source_group == 15 && gap_cycles > 0)
                 && $urandom_range(99) < source_rate) begin
          dq_valid <= 1'b1;
          dq_group <= 4'(next_group);
          for (int i = 0; i < 4; i++)
            dq_coef[i] <= coef_memory[64 * next_block + 4 * next_group + i];
          dq_tag <= make_tag(next_block);
        end
      end
    end
  end

  // row sink and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      px_ready <= 1'b0;
      sink_block <= 0;
      sink_row <= 0;
    end else begin
      px_ready <= $urandom_range(99) < sink_rate;
      if (px_valid && px_ready) begin
        if (px_row !== row_memory[8 * sink_block + sink_row] || px_y !== 3'(sink_row)
            || px_tag !== make_tag(sink_block)) begin
          errors++;
          if (errors < 10)
            $display("block %0d row %0d: got %h y %0d tag %h, expected %h tag %h", sink_block, sink_row,
                     px_row, px_y, px_tag, row_memory[8 * sink_block + sink_row], make_tag(sink_block));
        end
        if (sink_row == 0)
          first_row_cycle[sink_block] = cycle;
        if (sink_row == 7) begin
          sink_row <= 0;
          sink_block <= sink_block + 1;
        end else
          sink_row <= sink_row + 1;
        last_progress = cycle;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n && cycle - last_progress > 3000)
      $fatal(1, "no row for 3000 cycles at block %0d row %0d", sink_block, sink_row);
  end

  task automatic run_until(int block_count);
    while (sink_block < block_count)
      @(posedge clk);
  endtask

  // reference IDCT for local vectors
  localparam int NATURAL [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  longint basis [8][8];

  function automatic void make_block(int b, int kind);
    longint f [64];
    longint t [64];
    for (int n = 0; n < 64; n++) begin
      int row = n / 8;
      int col = n % 8;
      case (kind)
        0: f[n] = longint'($urandom_range(4095)) - 2048;
        1: f[n] = ($urandom_range(1) != 0) ? 2047 : -2048;
        2: f[n] = (basis[b % 8][row] * basis[(b / 8) % 8][col] >= 0) ? 2047 : -2048;
        3: f[n] = (basis[b % 8][row] >= 0) ? -2048 : 2047;
        4: f[n] = ($urandom_range(5) == 0) ? longint'($urandom_range(600)) - 300 : 0;
        default: f[n] = longint'($urandom_range(40)) - 20;
      endcase
    end
    for (int k = 0; k < 64; k++)
      coef_memory[64 * b + k] = 12'(f[NATURAL[k]]);
    for (int y = 0; y < 8; y++)
      for (int u = 0; u < 8; u++) begin
        longint sum = 1024;
        for (int v = 0; v < 8; v++)
          sum += basis[y][v] * f[8 * v + u];
        t[8 * y + u] = sum >>> 11;
      end
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++) begin
        longint sum = 16384;
        longint level;
        for (int u = 0; u < 8; u++)
          sum += basis[x][u] * t[8 * y + u];
        level = (sum >>> 15) + 128;
        row_memory[8 * b + y][8 * x +: 8] = level < 0 ? 8'd0 : level > 255 ? 8'd255 : 8'(level);
      end
  endfunction

  initial begin
    for (int x = 0; x < 8; x++)
      for (int u = 0; u < 8; u++)
        basis[x][u] = longint'($floor(4096.0 * (u == 0 ? 1.0 / $sqrt(2.0) : 1.0)
                                      * $cos((2 * x + 1) * u * 3.14159265358979323846 / 16.0) + 0.5));
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 400;
    if ($value$plusargs("coef=%s", coef_file) && $value$plusargs("rows=%s", row_file)) begin
      $readmemh(coef_file, coef_memory, 0, 64 * blocks - 1);
      $readmemh(row_file, row_memory, 0, 8 * blocks - 1);
      if ($isunknown(coef_memory[64 * blocks - 1]) || $isunknown(row_memory[8 * blocks - 1]))
        $fatal(1, "vectors missing for %0d blocks", blocks);
    end else
      for (int b = 0; b < blocks; b++)
        make_block(b, b < 128 ? 2 + (b / 64) : $urandom_range(5));

    // a wrong expectation on request, to see the check fail
    if ($test$plusargs("fault"))
      row_memory[8 * 3 + 2][0] = ~row_memory[8 * 3 + 2][0];

    // full rate
    source_rate = 100;
    sink_rate = 100;
    gap_cycles = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    run_until(blocks / 4);
    begin
      automatic int span = first_row_cycle[blocks / 4 - 1] - first_row_cycle[20];
      automatic int per_block = span / (blocks / 4 - 21);
      $display("FIGURE idct_block_cycles %0d", per_block);
      if (per_block > 64) begin
        errors++;
        $display("full-rate throughput %0d cycles a block", per_block);
      end
    end

    // random stalls on both sides
    source_rate = 60;
    sink_rate = 40;
    run_until(blocks / 2);

    // single blocks with idle between them
    source_rate = 100;
    sink_rate = 100;
    gap_cycles = 300;
    run_until(blocks / 2 + 12);
    begin
      automatic bit seen_idle = 0;
      repeat (200) begin
        @(posedge clk);
        seen_idle |= idle;
      end
      if (!seen_idle) begin
        errors++;
        $display("never idle between single blocks");
      end
    end

    // slow sink, fast source
    gap_cycles = 0;
    sink_rate = 10;
    run_until(3 * blocks / 4);
    source_rate = 30;
    sink_rate = 90;
    run_until(blocks);
    repeat (100) @(posedge clk);
    if (!idle) begin
      errors++;
      $display("not idle at the end");
    end
    if (errors == 0)
      $display("PASS tb_pjd_idct: %0d blocks", blocks);
    else
      $fatal(1, "FAIL tb_pjd_idct: %0d errors", errors);
    $finish;
  end

endmodule
