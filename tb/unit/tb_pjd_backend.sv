module tb_pjd_backend;
  import pjd_pkg::*;

  localparam int TILES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // back end
  logic              be_take;
  logic [TILE_W-1:0] tile_in;
  tag_t              tag_in;
  logic              ready;
  logic              qt_we;
  logic [5:0]        qt_addr;
  logic [63:0]       qt_wdata;
  logic              dq_valid;
  logic              dq_ready;
  logic [3:0]        dq_group;
  logic [3:0][11:0]  dq_coef;
  tag_t              dq_tag;
  logic              dequant_idle;
  logic              px_valid;
  logic              px_ready;
  logic [63:0]       px_row;
  logic [2:0]        px_y;
  tag_t              px_tag;
  logic              idct_idle;
  geom_t             geom;
  logic [31:6]       base_y;
  logic [31:6]       base_cb;
  logic [31:6]       base_cr;
  logic [31:0]       awaddr;
  logic [7:0]        awlen;
  logic              awvalid;
  logic              awready;
  logic [63:0]       wdata;
  logic              wlast;
  logic              wvalid;
  logic              wready;
  logic [1:0]        bresp;
  logic              bvalid;
  logic              bready;
  logic              err;
  logic              retire;
  logic              wr_idle;

  pjd_dequant u_dequant (
    .clk, .rst_n, .be_take, .tile_in, .tag_in, .ready,
    .qt_we, .qt_addr, .qt_wdata,
    .dq_valid, .dq_ready, .dq_group, .dq_coef, .dq_tag,
    .idle (dequant_idle)
  );

  pjd_idct u_idct (
    .clk, .rst_n,
    .dq_valid, .dq_ready, .dq_group, .dq_coef, .dq_tag,
    .px_valid, .px_ready, .px_row, .px_y, .px_tag,
    .idle (idct_idle)
  );

  pjd_wr u_wr (
    .clk, .rst_n, .geom, .base_y, .base_cb, .base_cr,
    .px_valid, .px_ready, .px_row, .px_y, .px_tag,
    .awaddr, .awlen, .awvalid, .awready,
    .wdata, .wlast, .wvalid, .wready,
    .bresp, .bvalid, .bready,
    .err, .retire,
    .idle (wr_idle)
  );

  // reference dequantization and IDCT
  localparam int NATURAL [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  longint basis [8][8];

  initial
    for (int x = 0; x < 8; x++)
      for (int u = 0; u < 8; u++)
        basis[x][u] = longint'($floor(4096.0 * (u == 0 ? 1.0 / $sqrt(2.0) : 1.0)
                                      * $cos((2 * x + 1) * u * 3.14159265358979323846 / 16.0) + 0.5));

  logic [15:0] table_entry [3][64];

  function automatic longint shift_down(longint value, int bits);
    return value >>> bits;
  endfunction

  function automatic void reference(input logic [TILE_W-1:0] tile, input int comp, output logic [7:0] sample [64]);
    longint f [64];
    longint t [64];
    for (int k = 0; k < 64; k++) begin
      longint product = longint'($signed(tile[12 * k +: 12])) * longint'(table_entry[comp][k]);
      if (product > 2047)
        product = 2047;
      if (product < -2048)
        product = -2048;
      f[NATURAL[k]] = product;
    end
    for (int y = 0; y < 8; y++)
      for (int u = 0; u < 8; u++) begin
        longint sum = 1024;
        for (int v = 0; v < 8; v++)
          sum += basis[y][v] * f[8 * v + u];
        t[8 * y + u] = shift_down(sum, 11);
      end
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++) begin
        longint sum = 16384;
        longint level;
        for (int u = 0; u < 8; u++)
          sum += basis[x][u] * t[8 * y + u];
        level = shift_down(sum, 15) + 128;
        sample[8 * y + x] = level < 0 ? 8'd0 : level > 255 ? 8'd255 : 8'(level);
      end
  endfunction

  // expected and written memory
  logic [7:0] expected [logic [31:0]];
  logic [7:0] memory [logic [31:0]];
  int         written [logic [31:0]];

  function automatic logic [31:0] block_address(tag_t tag);
    logic [31:6] base;
    base = tag.comp == 2'd0 ? base_y : tag.comp == 2'd1 ? base_cb : base_cr;
    return {base + 26'(tag.by * geom.tile_cols[tag.comp] + tag.bx), 6'd0};
  endfunction

  int cycle;

  // tile source
  int  tiles_sent;
  int  take_gap;
  int  take_period;
  int  late_cycles;
  int  gap_count;
  logic [TILE_W-1:0] tiles [TILES];
  tag_t              tags [TILES];

  function automatic logic [TILE_W-1:0] random_tile(int kind);
    logic [TILE_W-1:0] tile = '0;
    for (int k = 0; k < 64; k++) begin
      int value;
      case (kind)
        0: value = $urandom_range(4095);
        1: value = ($urandom_range(1) != 0) ? 2047 : -2048;
        2: value = (k < 10) ? int'($urandom_range(60)) - 30 : 0;
        3: value = ($urandom_range(7) == 0) ? int'($urandom_range(400)) - 200 : 0;
        default: value = int'($urandom_range(16)) - 8;
      endcase
      tile[12 * k +: 12] = 12'(value);
    end
    return tile;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_take <= 1'b0;
      tiles_sent <= 0;
      gap_count <= 0;
      late_cycles <= 0;
    end else begin
      be_take <= 1'b0;
      gap_count <= gap_count + 1;
      if (tiles_sent < TILES && gap_count >= take_period - 1 && !be_take) begin
        if (ready) begin
          be_take <= 1'b1;
          tile_in <= tiles[tiles_sent];
          tag_in <= tags[tiles_sent];
          tiles_sent <= tiles_sent + 1;
          gap_count <= -take_gap;
          if (take_period > 1 && gap_count > take_period - 1)
            late_cycles <= late_cycles + gap_count - (take_period - 1);
        end
      end
    end
  end

  // AXI slave with stalls and error responses
  int aw_rate;
  int w_rate;
  int b_delay;
  int error_every;
  logic [31:0] aw_queue [$];
  logic [31:0] b_queue [$];
  int          b_wait [$];
  int          beat;
  int          outstanding;
  int          max_outstanding;
  int          responses;
  int          error_responses;
  int          errors;
  int          retired;
  int          err_pulses;
  int          retire_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      beat = 0;
      outstanding = 0;
    end else begin
      if (awvalid && awready) begin
        if (awlen != 8'd7 || awaddr[5:0] != 6'd0) begin
          errors++;
          $display("bad AW: len %0d addr %h", awlen, awaddr);
        end
        aw_queue.push_back(awaddr);
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end
      if (wvalid && wready) begin
        if (aw_queue.size() == 0) begin
          errors++;
          $display("W beat ahead of its address");
        end else begin
          for (int i = 0; i < 8; i++)
            memory[aw_queue[0] + 8 * beat + i] = wdata[8 * i +: 8];
          if (wlast != (beat == 7)) begin
            errors++;
            $display("wlast %0d on beat %0d", wlast, beat);
          end
          if (beat == 7) begin
            written[aw_queue[0]] = written.exists(aw_queue[0]) ? written[aw_queue[0]] + 1 : 1;
            b_queue.push_back(aw_queue[0]);
            b_wait.push_back($urandom_range(b_delay));
            void'(aw_queue.pop_front());
            beat = 0;
          end else
            beat++;
        end
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        outstanding--;
      end
      if (b_queue.size() != 0 && (!bvalid || bready)) begin
        if (b_wait[0] > 0)
          b_wait[0]--;
        else begin
          responses++;
          bvalid <= 1'b1;
          bresp <= (error_every != 0 && responses % error_every == 0) ? 2'b10 : 2'b00;
          if (error_every != 0 && responses % error_every == 0)
            error_responses++;
          void'(b_queue.pop_front());
          void'(b_wait.pop_front());
        end
      end
      awready <= $urandom_range(99) < aw_rate;
      wready <= $urandom_range(99) < w_rate;
      if (retire) begin
        retired++;
        retire_cycle.push_back(cycle);
      end
      if (err)
        err_pulses++;
    end
  end

  int last_retired;
  int last_change;

  always @(posedge clk) begin
    cycle++;
    if (retired != last_retired) begin
      last_retired = retired;
      last_change = cycle;
    end
    if (rst_n && tiles_sent > retired && cycle - last_change > 5000)
      $fatal(1, "no block retired for 5000 cycles, %0d sent, %0d retired", tiles_sent, retired);
  end

  task automatic load_tables();
    for (int comp = 0; comp < 3; comp++)
      for (int k = 0; k < 64; k++)
        case ($urandom_range(9))
          0: table_entry[comp][k] = 16'd1;
          1: table_entry[comp][k] = 16'($urandom_range(65535));
          2: table_entry[comp][k] = 16'(2048 + $urandom_range(100));
          3: table_entry[comp][k] = 16'($urandom_range(2047));
          default: table_entry[comp][k] = 16'($urandom_range(1, 99));
        endcase
    for (int word = 0; word < 48; word++) begin
      @(posedge clk);
      qt_we <= 1'b1;
      qt_addr <= 6'(word);
      for (int i = 0; i < 4; i++)
        qt_wdata[16 * i +: 16] <= table_entry[word / 16][4 * (word % 16) + i];
    end
    @(posedge clk);
    qt_we <= 1'b0;
  endtask

  task automatic wait_retired(int count);
    while (retired < count)
      @(posedge clk);
  endtask

  initial begin
    automatic logic [7:0] sample [64];
    automatic int next [3];
    automatic int late_base;
    geom = '0;
    geom.tile_cols[0] = 8'd30;
    geom.tile_cols[1] = 8'd15;
    geom.tile_cols[2] = 8'd15;
    base_y = 26'h0400000;
    base_cb = 26'h0800000;
    base_cr = 26'h0c00000;
    qt_we = 1'b0;
    take_gap = 0;
    take_period = 1;
    aw_rate = 100;
    w_rate = 100;
    b_delay = 0;
    error_every = 0;
    next = '{0, 0, 0};
    for (int n = 0; n < TILES; n++) begin
      automatic int comp = (n % 6 < 4) ? 0 : (n % 6 == 4) ? 1 : 2;
      automatic int position = next[comp]++;
      tags[n] = '0;
      tags[n].valid = 1'b1;
      tags[n].sink_be = 1'b1;
      tags[n].pad = $urandom_range(1);
      tags[n].comp = 2'(comp);
      tags[n].bx = 7'(position % geom.tile_cols[comp]);
      tags[n].by = 8'(position / geom.tile_cols[comp]);
      tiles[n] = random_tile(n < 20 ? n % 5 : $urandom_range(4));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    load_tables();
    for (int n = 0; n < TILES; n++) begin
      reference(tiles[n], tags[n].comp, sample);
      for (int i = 0; i < 64; i++)
        expected[block_address(tags[n]) + i] = sample[i];
    end

    // a wrong expectation on request, to see the check fail
    if ($test$plusargs("fault"))
      expected[block_address(tags[5]) + 9] = ~expected[block_address(tags[5]) + 9];

    // tiles at full rate, free bus
    wait_retired(100);
    begin
      automatic int span = retire_cycle[99] - retire_cycle[20];
      $display("FIGURE backend_block_cycles %0d.%02d", span / 79, (100 * (span % 79)) / 79);
      if (span > 64 * 79) begin
        errors++;
        $display("back end slower than a block in 64 cycles");
      end
    end

    // one tile every 64 cycles, never held back
    take_period = 64;
    wait_retired(130);
    late_base = late_cycles;
    wait_retired(200);
    $display("FIGURE backend_late_cycles %0d", late_cycles - late_base);
    if (late_cycles != late_base) begin
      errors++;
      $display("the exit register held a step back by %0d cycles", late_cycles - late_base);
    end

    // stalls on every channel
    take_period = 1;
    aw_rate = 30;
    w_rate = 50;
    b_delay = 40;
    error_every = 7;
    wait_retired(300);

    // late responses up to the limit
    b_delay = 1500;
    error_every = 0;
    wait_retired(350);
    if (max_outstanding != 4) begin
      errors++;
      $display("%0d blocks outstanding at most", max_outstanding);
    end

    // gaps between tiles
    error_every = 0;
    aw_rate = 80;
    w_rate = 90;
    b_delay = 5;
    take_gap = 400;
    wait_retired(370);
    take_gap = 0;
    aw_rate = 5;
    wait_retired(TILES);
    repeat (200) @(posedge clk);

    foreach (expected[address])
      if (!memory.exists(address) || memory[address] !== expected[address]) begin
        errors++;
        if (errors < 10)
          $display("byte %h: got %h expected %h", address, memory.exists(address) ? memory[address] : 8'hxx,
                   expected[address]);
      end
    foreach (written[address])
      if (written[address] != 1) begin
        errors++;
        $display("block %h written %0d times", address, written[address]);
      end
    if (retired != TILES || written.size() != TILES) begin
      errors++;
      $display("%0d retired, %0d blocks written, %0d sent", retired, written.size(), TILES);
    end
    if (err_pulses != error_responses) begin
      errors++;
      $display("%0d error pulses for %0d error responses", err_pulses, error_responses);
    end
    if (!(dequant_idle && idct_idle && wr_idle)) begin
      errors++;
      $display("not idle at the end: %b %b %b", dequant_idle, idct_idle, wr_idle);
    end
    if (errors == 0)
      $display("PASS tb_pjd_backend: %0d blocks, most outstanding %0d, %0d error responses", TILES,
               max_outstanding, error_responses);
    else
      $fatal(1, "FAIL tb_pjd_backend: %0d errors", errors);
    $finish;
  end

endmodule
