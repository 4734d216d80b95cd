module tb_pjd_rd_arb;

  localparam int N_LANES = 8;
  localparam int NREQ = N_LANES + 1;
  localparam int BURSTS = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic [N_LANES:0]       rd_req;
  logic [N_LANES:0][28:0] rd_addr;
  logic [N_LANES:0][2:0]  rd_len;
  logic [N_LANES:0]       rd_urgent;
  logic [N_LANES:0]       rd_gnt;
  logic [63:0]            rd_data;
  logic                   rd_valid;
  logic [3:0]             rd_id;
  logic                   rd_last;
  logic                   rd_err;
  logic [31:0]            m_axi_araddr;
  logic [7:0]             m_axi_arlen;
  logic                   m_axi_arvalid;
  logic                   m_axi_arready;
  logic [63:0]            m_axi_rdata;
  logic [1:0]             m_axi_rresp;
  logic                   m_axi_rlast;
  logic                   m_axi_rvalid;
  logic                   m_axi_rready;
  logic                   abort;
  logic                   idle;

  pjd_rd_arb #(.N_LANES(N_LANES)) dut (.*);

  function automatic logic [63:0] beat_value(logic [28:0] beat);
    return {3'b101, beat, 3'b011, ~beat};
  endfunction

  function automatic logic beat_bad(logic [28:0] beat);
    return beat[6:0] == 7'h55;
  endfunction

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // requesters
  int         sent [NREQ];
  int         received [NREQ];
  logic [28:0] expect_beat [NREQ][$];
  logic        expect_last [NREQ][$];
  int          wait_left [NREQ];

  initial begin
    for (int k = 0; k < NREQ; k++) begin
      sent[k] = 0;
      received[k] = 0;
      wait_left[k] = $urandom_range(0, 20);
    end
    rd_req = '0;
    rd_addr = '0;
    rd_len = '0;
    rd_urgent = '0;
  end

  logic [N_LANES:0] withdrawn = '0;
  int               withdrawals = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < NREQ; k++) begin
        withdrawn[k] <= 1'b0;
        if ((rd_req[k] || withdrawn[k]) && rd_gnt[k]) begin
          for (int b = 0; b <= int'(rd_len[k]); b++) begin
            expect_beat[k].push_back(rd_addr[k] + 29'(b));
            expect_last[k].push_back(b == int'(rd_len[k]));
          end
          rd_req[k] <= 1'b0;
          rd_urgent[k] <= 1'b0;
          sent[k] = sent[k] + 1;
          wait_left[k] = $urandom_range(0, (k == N_LANES) ? 30 : 12);
        end else if (rd_gnt[k]) begin
          $error("grant to requester %0d without a request", k);
          errors++;
        end else if (k == N_LANES && rd_req[k] && $urandom_range(0, 15) == 0) begin
          // the header unit takes its request back when its walk stops
          rd_req[k] <= 1'b0;
          withdrawn[k] <= 1'b1;
          withdrawals++;
        end else if (!withdrawn[k] && !rd_req[k] && sent[k] < BURSTS && expect_beat[k].size() < 24) begin
          if (wait_left[k] > 0) begin
            wait_left[k] = wait_left[k] - 1;
          end else begin
            rd_req[k] <= 1'b1;
            rd_addr[k] <= {4'(k), 25'($urandom)};
            rd_len[k] <= 3'($urandom);
            rd_urgent[k] <= ($urandom_range(0, 9) == 0);
          end
        end
      end
    end
  end

  // every requester takes its own beats, in order
  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      if (rd_id >= 4'(NREQ)) begin
        $error("beat for unknown requester %0d", rd_id);
        errors++;
      end else if (expect_beat[rd_id].size() == 0) begin
        $error("beat for requester %0d, which expects none", rd_id);
        errors++;
      end else begin
        logic [28:0] beat;
        logic        last;
        beat = expect_beat[rd_id].pop_front();
        last = expect_last[rd_id].pop_front();
        if (rd_data !== beat_value(beat) || rd_last !== last || rd_err !== beat_bad(beat)) begin
          $error("requester %0d: beat %h last %b err %b, expected %h last %b", rd_id, rd_data, rd_last,
                 rd_err, beat_value(beat), last);
          errors++;
        end
        if (last) begin
          received[rd_id] = received[rd_id] + 1;
        end
      end
    end
  end

  // grant order, checked against the requests of the cycle before
  logic [N_LANES:0] req_seen;
  logic [N_LANES:0] urgent_seen;
  logic             abort_seen;
  int               last_lane = N_LANES - 1;

  always @(posedge clk) begin
    req_seen <= rd_req & ~rd_gnt;
    urgent_seen <= rd_urgent & rd_req & ~rd_gnt;
    abort_seen <= abort;
    if (rst_n && (|rd_gnt)) begin
      int winner;
      int expected;
      logic [N_LANES-1:0] pool;
      winner = -1;
      for (int k = 0; k < NREQ; k++) begin
        if (rd_gnt[k]) begin
          if (winner >= 0) begin
            $error("two grants in one cycle");
            errors++;
          end
          winner = k;
        end
      end
      if (abort_seen) begin
        $error("grant %0d while aborted", winner);
        errors++;
      end
      pool = (|urgent_seen[N_LANES-1:0]) ? urgent_seen[N_LANES-1:0] : req_seen[N_LANES-1:0];
      if (req_seen[N_LANES] && (urgent_seen[N_LANES] || !(|urgent_seen[N_LANES-1:0]))) begin
        expected = N_LANES;
      end else begin
        expected = -1;
        for (int step = 1; step <= N_LANES; step++) begin
          int lane;
          lane = (last_lane + step) % N_LANES;
          if (expected < 0 && pool[lane]) begin
            expected = lane;
          end
        end
      end
      if (winner != expected) begin
        $error("cycle %0d: grant to %0d, expected %0d (requests %b, urgent %b, last lane %0d)",
               cycle, winner, expected, req_seen, urgent_seen, last_lane);
        errors++;
      end
      if (winner < N_LANES) begin
        last_lane = winner;
      end
    end
  end

  // memory with random latency and gaps
  typedef struct {
    logic [28:0] beat;
    int          beats;
    int          ready_at;
  } burst_t;

  burst_t bursts [$];
  int     open_bursts = 0;
  int     max_open = 0;
  int     beat_index = 0;
  int     ar_stall = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t b;
        if (m_axi_araddr[2:0] != 3'd0 || m_axi_arlen > 8'd7) begin
          $error("bad address %h or length %0d", m_axi_araddr, m_axi_arlen);
          errors++;
        end
        b.beat = m_axi_araddr[31:3];
        b.beats = int'(m_axi_arlen) + 1;
        b.ready_at = cycle + $urandom_range(3, 40);
        bursts.push_back(b);
      end
      m_axi_arready <= ($urandom_range(0, 3) != 0);

      if (m_axi_rvalid && !m_axi_rready) begin
        $error("read data stalled");
        errors++;
      end
      m_axi_rvalid <= 1'b0;
      if (bursts.size() > 0 && bursts[0].ready_at <= cycle && $urandom_range(0, 4) != 0) begin
        logic [28:0] beat;
        beat = bursts[0].beat + 29'(beat_index);
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= beat_value(beat);
        m_axi_rresp <= beat_bad(beat) ? 2'b10 : 2'b00;
        m_axi_rlast <= beat_index == bursts[0].beats - 1;
        if (beat_index == bursts[0].beats - 1) begin
          void'(bursts.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

  // bursts granted and not yet broadcast to the end
  logic out_of_reset = 1'b0;

  always @(posedge clk) begin
    out_of_reset <= rst_n;
    if (rst_n) begin
      open_bursts = open_bursts + ((|rd_gnt) ? 1 : 0) - ((rd_valid && rd_last) ? 1 : 0);
      if (open_bursts > max_open) begin
        max_open = open_bursts;
      end
      if (open_bursts > 4) begin
        $error("%0d bursts outstanding", open_bursts);
        errors++;
      end
      if (out_of_reset && !m_axi_rready) begin
        $error("rready low out of reset");
        errors++;
      end
    end
  end

  // abort now and then
  initial begin
    abort = 1'b0;
    forever begin
      repeat ($urandom_range(200, 600)) @(posedge clk);
      abort <= 1'b1;
      repeat ($urandom_range(1, 60)) @(posedge clk);
      abort <= 1'b0;
    end
  end

  initial begin
    int done_count;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    for (int t = 0; t < 200000; t++) begin
      @(posedge clk);
      done_count = 0;
      for (int k = 0; k < NREQ; k++) begin
        if (received[k] == BURSTS) begin
          done_count++;
        end
      end
      if (done_count == NREQ) begin
        break;
      end
    end
    repeat (20) @(posedge clk);
    for (int k = 0; k < NREQ; k++) begin
      if (received[k] != BURSTS || expect_beat[k].size() != 0) begin
        $error("requester %0d finished %0d bursts of %0d", k, received[k], BURSTS);
        errors++;
      end
    end
    if (!idle) begin
      $error("not idle at the end");
      errors++;
    end
    $display("bursts %0d, most outstanding %0d, withdrawn requests %0d, cycles %0d", NREQ * BURSTS, max_open,
             withdrawals, cycle);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
