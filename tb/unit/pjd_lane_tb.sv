`timescale 1ns/1ps

module pjd_lane_tb;
  import pjd_pkg::*;

  localparam int NL = 8;
  localparam int SNAPS = 65536;
  // 8-byte aligned but not page aligned, so bursts meet 4 KB boundaries
  localparam logic [31:0] SRC = 32'h0001_2F40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // case
  logic [63:0]  jpeg [0:65535];
  logic [31:0]  params [0:255];
  logic [767:0] snap [0:SNAPS-1];
  logic [63:0]  ckpt [0:16*512-1];

  int     scans;
  int     nblocks;
  int     offset [3];
  geom_t  geom;
  scan_t  table_of [16];
  int     passes;
  logic [1:0] slot_shift;

  // chain
  logic                   index_mode;
  logic [NL-1:0]          load;
  logic                   load_active;
  scan_t                  load_scan;
  logic [1:0]             load_slot;
  logic                   step;
  logic                   abort;
  logic [NL:0][TILE_W-1:0] chain_tile;
  tag_t [NL:0]            chain_tag;
  logic [NL-1:0]          done;
  logic [NL-1:0]          lane_err;
  logic [NL-1:0][3:0]     lane_err_code;

  logic [NL:0]            rd_req;
  logic [NL:0][28:0]      rd_addr;
  logic [NL:0][2:0]       rd_len;
  logic [NL:0]            rd_urgent;
  logic [NL:0]            rd_gnt;
  logic [63:0]            rd_data;
  logic                   rd_valid;
  logic [3:0]             rd_id;
  logic                   rd_last;
  logic                   rd_err;

  logic                   run;
  logic                   entry_ok;
  logic                   exit_ok;
  logic [TILE_W-1:0]      entry_tile;
  tag_t                   entry_tag;

  assign step = run && (&done) && entry_ok && exit_ok;
  assign chain_tile[0] = entry_tile;
  assign chain_tag[0] = entry_tag;

  for (genvar k = 0; k < NL; k++) begin : g_lane
    pjd_lane #(
      .LANE    (k),
      .N_LANES (NL)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .geom        (geom),
      .index_mode  (index_mode),
      .slot_shift  (slot_shift),
      .src_addr    (SRC),
      .load        (load[k]),
      .load_active (load_active),
      .load_scan   (load_scan),
      .load_slot   (load_slot),
      .step        (step),
      .tile_in     (chain_tile[k]),
      .tag_in      (chain_tag[k]),
      .tile_out    (chain_tile[k+1]),
      .tag_out     (chain_tag[k+1]),
      .done        (done[k]),
      .rd_req      (rd_req[k]),
      .rd_addr     (rd_addr[k]),
      .rd_len      (rd_len[k]),
      .rd_urgent   (rd_urgent[k]),
      .rd_gnt      (rd_gnt[k]),
      .rd_data     (rd_data),
      .rd_valid    (rd_valid),
      .rd_id       (rd_id),
      .rd_last     (rd_last),
      .rd_err      (rd_err),
      .err         (lane_err[k]),
      .err_code    (lane_err_code[k]),
      .abort       (abort)
    );
  end

  assign rd_req[NL] = 1'b0;
  assign rd_addr[NL] = '0;
  assign rd_len[NL] = '0;
  assign rd_urgent[NL] = 1'b0;

  // read master and memory
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic        arvalid;
  logic        arready;
  logic [63:0] rdata;
  logic [1:0]  rresp;
  logic        rlast;
  logic        rvalid;
  logic        rready;
  logic        arb_idle;

  pjd_rd_arb #(
    .N_LANES (NL)
  ) u_arb (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_urgent     (rd_urgent),
    .rd_gnt        (rd_gnt),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_id         (rd_id),
    .rd_last       (rd_last),
    .rd_err        (rd_err),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .abort         (abort),
    .idle          (arb_idle)
  );

  int     latency_min = 10;
  int     latency_max = 40;
  int     gap_pct = 0;
  int     stall_pct = 0;
  int     bad_from = -1;

  typedef struct {
    logic [31:0] addr;
    int          beats;
    longint      due;
  } burst_t;

  // read memory: bursts return in order after a random latency, with random gaps between beats
  burst_t bursts[$];
  longint cycle = 0;
  int     beat_no = 0;
  int     max_outstanding = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
      rdata <= '0;
    end else begin
      burst_t b;
      arready <= ($urandom % 100) >= 20;
      if (arvalid && arready) begin
        b.addr = araddr;
        b.beats = int'(arlen) + 1;
        b.due = cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
        bursts.push_back(b);
        if (bursts.size() > max_outstanding) max_outstanding = bursts.size();
      end
      rvalid <= 1'b0;
      rlast <= 1'b0;
      if (bursts.size() != 0 && bursts[0].due <= cycle && ($urandom % 100) >= gap_pct) begin
        logic [31:0] a;
        a = bursts[0].addr + 32'(8 * beat_no);
        if (a >= SRC && a - SRC < 32'(8 * 65536)) begin
          rdata <= jpeg[(a - SRC) >> 3];
        end else begin
          rdata <= {$urandom, $urandom};
        end
        rresp <= (bad_from >= 0 && a >= SRC + 32'(bad_from) && a < SRC + 32'(bad_from + 8)) ? 2'b10 : 2'b00;
        rvalid <= 1'b1;
        beat_no = beat_no + 1;
        if (beat_no == bursts[0].beats) begin
          rlast <= 1'b1;
          beat_no = 0;
          void'(bursts.pop_front());
        end
      end
    end
  end

  // checks at every step: the tile leaving lane k holds every scan up to lane k's
  int      lane_pass [NL];
  int      errors = 0;
  int      checked = 0;
  int      retired = 0;
  longint  first_retire = -1;
  longint  last_retire = -1;
  logic [TILE_W-1:0] rowbuf [0:127];

  function automatic int block_of(tag_t t);
    return offset[t.comp] + int'(t.by) * int'(geom.tile_cols[t.comp]) + int'(t.bx);
  endfunction

  function automatic int after_lane(int k);
    int s;
    s = lane_pass[k] * NL + k;
    if (s > scans - 1) s = scans - 1;
    return s + 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && step) begin
      for (int k = 0; k < NL; k++) begin
        if (chain_tag[k+1].valid) begin
          logic [TILE_W-1:0] want;
          want = snap[after_lane(k) * nblocks + block_of(chain_tag[k+1])];
          checked++;
          if (chain_tile[k+1] !== want) begin
            errors++;
            if (errors < 10) begin
              $display("%0t lane %0d pass %0d comp %0d bx %0d by %0d: tile differs", $time, k, lane_pass[k],
                       chain_tag[k+1].comp, chain_tag[k+1].bx, chain_tag[k+1].by);
              for (int i = 0; i < 64; i++) begin
                if (chain_tile[k+1][12*i +: 12] !== want[12*i +: 12]) begin
                  $display("   k %0d got %0d want %0d", i, $signed(chain_tile[k+1][12*i +: 12]),
                           $signed(want[12*i +: 12]));
                end
              end
            end
          end
        end
      end
      if (chain_tag[NL].valid) begin
        if (chain_tag[NL].sink_be) begin
          retired++;
          if (first_retire < 0) first_retire = cycle;
          last_retire = cycle;
        end else begin
          rowbuf[chain_tag[NL].bx] = chain_tile[NL];
        end
      end
    end
  end

  // checkpoint writes
  int saves = 0;

  for (genvar k = 0; k < NL; k++) begin : g_watch
    always @(posedge clk) begin
      if (rst_n && g_lane[k].u_lane.u_ckpt.en && g_lane[k].u_lane.u_ckpt.we) begin
        int s;
        int row;
        s = lane_pass[k] * NL + k;
        row = int'(g_lane[k].u_lane.u_ckpt.addr) - int'(9'({lane_pass[k][1:0], 9'd0} >> slot_shift));
        saves++;
        if (g_lane[k].u_lane.u_ckpt.wdata !== ckpt[s * 512 + row]) begin
          errors++;
          $display("%0t lane %0d scan %0d row %0d: checkpoint %016x want %016x", $time, k, s, row,
                   g_lane[k].u_lane.u_ckpt.wdata, ckpt[s * 512 + row]);
        end
      end
    end
  end

  int   expect_err = 0;
  int   seen_err = 0;
  event err_ev;

  always @(posedge clk) begin
    for (int k = 0; k < NL; k++) begin
      if (lane_err[k]) begin
        $display("%0t lane %0d error %0d", $time, k, lane_err_code[k]);
        if (int'(lane_err_code[k]) == expect_err && seen_err == 0) begin
          seen_err = k + 1;
          -> err_ev;
        end else begin
          errors++;
        end
      end
    end
  end

  // sequencing, as the sequencer does it: one pass keeps the lanes loaded for the whole
  // command, more passes drain the chain and reload the lanes for every component row

  // called at a negedge with the entry in place; returns after the edge that takes it
  task automatic wait_step();
    forever begin
      entry_ok = ($urandom % 100) >= stall_pct;
      exit_ok = ($urandom % 100) >= stall_pct;
      #1;
      if (step) break;
      @(negedge clk);
    end
    @(posedge clk);
    #1;
  endtask

  task automatic load_lanes(int pass);
    for (int k = 0; k < NL; k++) begin
      int s;
      s = pass * NL + k;
      @(negedge clk);
      load = '0;
      load[k] = 1'b1;
      load_active = s < scans;
      load_scan = (s < scans) ? table_of[s] : table_of[0];
      load_slot = 2'(pass);
      lane_pass[k] = pass;
    end
    @(negedge clk);
    load = '0;
  endtask

  task automatic feed_row(int c, int by, int pass, bit from_rowbuf);
    int   cols;
    tag_t t;
    cols = int'(geom.tile_cols[c]);
    for (int bx = 0; bx < cols; bx++) begin
      t = '0;
      t.valid = 1'b1;
      t.comp = 2'(c);
      t.bx = 7'(bx);
      t.by = 8'(by);
      t.first = bx == 0;
      t.last = bx == cols - 1;
      t.sink_be = pass == passes - 1;
      t.pad = by >= int'(geom.data_rows[c]) || bx >= int'(geom.data_cols[c]);
      @(negedge clk);
      entry_tag = t;
      entry_tile = from_rowbuf ? rowbuf[bx] : '0;
      wait_step();
    end
  endtask

  task automatic drain();
    for (int i = 0; i < NL; i++) begin
      @(negedge clk);
      entry_tag = '0;
      entry_tile = '0;
      wait_step();
    end
  endtask

  task automatic command(bit index, int first, int count);
    int comp_rows;
    index_mode = index;
    comp_rows = geom.yuv420 ? 4 : 3;
    if (passes == 1) begin
      load_lanes(0);
      run = 1'b1;
      for (int r = first; r < first + count; r++) begin
        for (int q = 0; q < comp_rows; q++) begin
          if (geom.yuv420) begin
            feed_row(q < 2 ? 0 : q - 1, q < 2 ? 2 * r + q : r, 0, 1'b0);
          end else begin
            feed_row(q, r, 0, 1'b0);
          end
        end
      end
      drain();
      run = 1'b0;
    end else begin
      for (int r = first; r < first + count; r++) begin
        for (int q = 0; q < comp_rows; q++) begin
          for (int p = 0; p < passes; p++) begin
            run = 1'b0;
            load_lanes(p);
            run = 1'b1;
            if (geom.yuv420) begin
              feed_row(q < 2 ? 0 : q - 1, q < 2 ? 2 * r + q : r, p, p != 0);
            end else begin
              feed_row(q, r, p, p != 0);
            end
            drain();
          end
        end
      end
      run = 1'b0;
    end
  endtask

  initial begin
    string dir;
    int    first;
    int    count;
    int    base;
    if (!$value$plusargs("case=%s", dir)) dir = "vec/default_420";
    void'($value$plusargs("lat_min=%d", latency_min));
    void'($value$plusargs("lat_max=%d", latency_max));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("bad_from=%d", bad_from));
    $readmemh({dir, "/jpeg.hex"}, jpeg);
    $readmemh({dir, "/lane_params.hex"}, params);
    $readmemh({dir, "/lane_snap.hex"}, snap);
    $readmemh({dir, "/lane_ckpt.hex"}, ckpt);

    geom = '0;
    geom.yuv420 = params[0][0];
    geom.width = 11'(params[1]);
    geom.height = 12'(params[2]);
    geom.mcu_cols = 8'(params[3]);
    geom.mcu_rows = 9'(params[4]);
    for (int c = 0; c < 3; c++) begin
      geom.tile_cols[c] = 8'(params[5 + c]);
      geom.tile_rows[c] = 9'(params[8 + c]);
      geom.data_cols[c] = 8'(params[11 + c]);
      geom.data_rows[c] = 9'(params[14 + c]);
    end
    scans = int'(params[17]);
    geom.scans = 5'(scans);
    nblocks = int'(params[18]);
    for (int c = 0; c < 3; c++) offset[c] = int'(params[19 + c]);
    for (int s = 0; s < scans; s++) begin
      base = 22 + 9 * s;
      table_of[s] = '0;
      table_of[s].comps = 3'(params[base]);
      table_of[s].ss = 6'(params[base + 1]);
      table_of[s].se = 6'(params[base + 2]);
      table_of[s].ah = 4'(params[base + 3]);
      table_of[s].al = 4'(params[base + 4]);
      table_of[s].data_ofs = 22'(params[base + 5]);
      for (int c = 0; c < 3; c++) table_of[s].dht_ofs[c] = 22'(params[base + 6 + c]);
    end
    passes = (scans + NL - 1) / NL;
    slot_shift = passes > 2 ? 2'd2 : (passes > 1 ? 2'd1 : 2'd0);

    run = 1'b0;
    entry_ok = 1'b1;
    exit_ok = 1'b1;
    entry_tile = '0;
    entry_tag = '0;
    load = '0;
    load_active = 1'b0;
    load_scan = '0;
    load_slot = '0;
    abort = 1'b0;
    index_mode = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    void'($value$plusargs("expect_err=%d", expect_err));
    if (expect_err != 0) begin
      // the command stops at the error: abort, then every lane idles with its reads drained
      fork
        command(1'b1, 0, int'(geom.mcu_rows));
        @(err_ev);
      join_any
      disable fork;
      @(negedge clk);
      run = 1'b0;
      abort = 1'b1;
      repeat (8) @(negedge clk);
      abort = 1'b0;
      repeat (200) @(negedge clk);
      if (done !== '1 || rd_req !== '0 || !arb_idle) begin
        errors++;
        $display("after abort: done %b rd_req %b arbiter idle %b", done, rd_req, arb_idle);
      end
      if (seen_err == 0) errors++;
      $display("expected error %0d from lane %0d, %0d other errors", expect_err, seen_err - 1, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end

    // index and decode in one sweep
    command(1'b1, 0, int'(geom.mcu_rows));
    $display("sweep: %0d tiles checked, %0d checkpoints, %0d errors, block cycles %0.2f", checked, saves, errors,
             retired > 1 ? real'(last_retire - first_retire) / real'(retired - 1) : 0.0);

    // a window from the checkpoints
    first = geom.mcu_rows > 1 ? 1 : 0;
    count = geom.mcu_rows > 2 ? 2 : 1;
    if (first + count > int'(geom.mcu_rows)) count = int'(geom.mcu_rows) - first;
    retired = 0;
    first_retire = -1;
    command(1'b0, first, count);
    $display("window %0d+%0d: %0d tiles checked, %0d errors", first, count, checked, errors);
    $display("max bursts outstanding %0d", max_outstanding);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog: done %b run %b, %0d tiles checked", done, run, checked);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
