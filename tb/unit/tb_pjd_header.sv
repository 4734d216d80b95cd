module tb_pjd_header;
  import pjd_pkg::*;

  localparam int N_LANES = 8;
  localparam int MEM_BITS = 20;
  localparam logic [3:0] OWN_ID = 4'(N_LANES);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic        start;
  logic        abort;
  logic [28:0] src_addr;
  logic [22:0] src_len;
  logic        done;
  logic        err;
  logic [3:0]  err_code;
  logic        rd_req;
  logic [28:0] rd_addr;
  logic [2:0]  rd_len;
  logic        rd_urgent;
  logic        rd_gnt;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic [3:0]  rd_id;
  logic        rd_err;
  geom_t       geom;
  logic [3:0]  scan_idx;
  scan_t       scan_desc;
  logic        qt_we;
  logic [5:0]  qt_addr;
  logic [63:0] qt_wdata;

  pjd_header #(.N_LANES(N_LANES)) dut (.*);

  logic [7:0]  mem [0:(1 << MEM_BITS) - 1];
  logic [63:0] qt_mem [0:63];

  int cycle = 0;
  int errors = 0;
  int bad_beat = -1;
  int own_beats = 0;
  logic [31:0] file_first;
  logic [31:0] file_last;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (qt_we) begin
      qt_mem[qt_addr] <= qt_wdata;
    end
  end

  // read port with a registered grant and random latency
  typedef struct {
    logic [28:0] beat;
    int          beats;
    int          ready_at;
  } burst_t;

  burst_t bursts [$];
  int     grant_wait = 0;
  int     beat_index = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_gnt <= 1'b0;
      rd_valid <= 1'b0;
      rd_id <= '0;
      rd_err <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_gnt <= 1'b0;
      if (rd_req && !rd_gnt) begin
        if (grant_wait > 0) begin
          grant_wait--;
        end else begin
          burst_t b;
          logic [31:0] first_byte;
          logic [31:0] last_byte;
          first_byte = {rd_addr, 3'b000};
          last_byte = first_byte + 32'(rd_len) * 8 + 7;
          if (first_byte[31:12] != last_byte[31:12]) begin
            $error("burst at %h crosses 4 KB", first_byte);
            errors++;
          end
          if (first_byte < {file_first[31:3], 3'b000} || last_byte > ({file_last[31:3], 3'b000} + 32'd7)) begin
            $error("burst %h..%h outside the file %h..%h", first_byte, last_byte, file_first, file_last);
            errors++;
          end
          if (rd_urgent) begin
            $error("urgent request from the header unit");
            errors++;
          end
          b.beat = rd_addr;
          b.beats = int'(rd_len) + 1;
          b.ready_at = cycle + $urandom_range(2, 40);
          bursts.push_back(b);
          rd_gnt <= 1'b1;
          grant_wait = $urandom_range(0, 4);
        end
      end

      rd_valid <= 1'b0;
      rd_err <= 1'b0;
      if (bursts.size() > 0 && bursts[0].ready_at <= cycle && $urandom_range(0, 3) != 0) begin
        logic [28:0] beat;
        beat = bursts[0].beat + 29'(beat_index);
        for (int i = 0; i < 8; i++) begin
          rd_data[8 * i +: 8] <= mem[MEM_BITS'({beat, 3'(i)})];
        end
        rd_valid <= 1'b1;
        rd_id <= OWN_ID;
        rd_err <= own_beats == bad_beat;
        own_beats++;
        if (beat_index == bursts[0].beats - 1) begin
          void'(bursts.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end else if ($urandom_range(0, 5) == 0) begin
        rd_valid <= 1'b1;
        rd_id <= 4'($urandom_range(0, N_LANES - 1));
        rd_data <= {$urandom, $urandom};
        rd_err <= 1'b1;
      end
    end
  end

  // results in the expected file's form
  int out;

  task automatic report(string name, logic finished, logic [3:0] code);
    $fdisplay(out, "case %s", name);
    if (!finished) begin
      $fdisplay(out, "result err %0d", code);
      return;
    end
    $fdisplay(out, "result done");
    $fdisplay(out, "geom %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
              geom.yuv420, geom.width, geom.height, geom.mcu_cols, geom.mcu_rows,
              geom.tile_cols[0], geom.tile_cols[1], geom.tile_cols[2],
              geom.tile_rows[0], geom.tile_rows[1], geom.tile_rows[2],
              geom.data_cols[0], geom.data_cols[1], geom.data_cols[2],
              geom.data_rows[0], geom.data_rows[1], geom.data_rows[2], geom.scans);
    for (int s = 0; s < int'(geom.scans); s++) begin
      scan_idx = 4'(s);
      #1;
      $fdisplay(out, "scan %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", s, scan_desc.comps, scan_desc.ss,
                scan_desc.se, scan_desc.ah, scan_desc.al, scan_desc.data_ofs,
                scan_desc.dht_ofs[0], scan_desc.dht_ofs[1], scan_desc.dht_ofs[2]);
    end
    for (int a = 0; a < 48; a++) begin
      $fdisplay(out, "qt %0d %016h", a, qt_mem[a]);
    end
  endtask

  task automatic run(output logic finished, output logic [3:0] code, input int limit);
    int t;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    for (t = 0; t < limit; t++) begin
      @(posedge clk);
      if (done || err) begin
        break;
      end
    end
    finished = done;
    code = err ? err_code : 4'd0;
    if (t == limit) begin
      $error("no end after %0d cycles", limit);
      errors++;
      code = 4'hF;
    end
    @(posedge clk);
    if (done || err) begin
      $error("end pulse longer than a cycle");
      errors++;
    end
  endtask

  initial begin
    string dir;
    string name;
    string path;
    int    count;
    int    list;
    int    length;
    int    abort_at;
    int    walk_cycles;
    logic [31:0] address;
    logic        finished;
    logic [3:0]  code;

    start = 1'b0;
    abort = 1'b0;
    scan_idx = '0;
    src_addr = '0;
    src_len = '0;
    if (!$value$plusargs("cases=%s", dir)) begin
      $fatal(1, "no +cases=DIR");
    end
    list = $fopen({dir, "/manifest.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "no manifest in %s", dir);
    end
    out = $fopen({dir, "/results.txt"}, "w");
    void'($fscanf(list, "%d", count));

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    walk_cycles = 0;

    for (int c = 0; c < count; c++) begin
      void'($fscanf(list, "%s %s %h %d %d %d", name, path, address, length, abort_at, bad_beat));
      for (int i = 0; i < (1 << MEM_BITS); i++) begin
        mem[i] = 8'h00;
      end
      for (int i = 0; i < 64; i++) begin
        qt_mem[i] = 'x;
      end
      $readmemh(path, mem, int'(address[MEM_BITS-1:0]));
      own_beats = 0;
      file_first = address;
      file_last = address + 32'(length) - 1;
      src_addr <= address[31:3];
      src_len <= 23'(length);

      if (abort_at > 0) begin
        @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat (abort_at) @(posedge clk);
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        repeat (50) begin
          @(posedge clk);
          if (done || err) begin
            $error("%s: end after abort", name);
            errors++;
          end
        end
      end

      begin
        int first_cycle;
        first_cycle = cycle;
        run(finished, code, 64 * (length > 4096 ? 4096 : length) + 20000);
        walk_cycles = walk_cycles + cycle - first_cycle;
      end
      report(name, finished, code);
    end
    $fclose(out);
    $display("cases %0d, cycles %0d, bench errors %0d", count, walk_cycles, errors);
    if (errors != 0) begin
      $error("bench errors");
    end
    $finish;
  end

endmodule
