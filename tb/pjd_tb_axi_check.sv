module pjd_tb_read_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        domain_reset,
  input  logic        enable,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        rvalid,
  input  logic        rready,
  input  longint      cycle,
  input  longint      last_beat,
  output int          violations
);

  logic        ar_waiting = 1'b0;
  logic [31:0] ar_address = '0;
  logic [7:0]  ar_length = '0;
  logic        r_waiting = 1'b0;
  logic [66:0] r_payload = '0;
  int          outstanding = 0;
  int          awake = 0;
  bit          bound_reported = 1'b0;

  initial violations = 0;

  task automatic report(input string message);
    violations++;
    $display("BENCH ERROR %0t read master: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (enable && domain_reset) begin
      assert (!arvalid) else report("ARVALID during reset");
      assert (!rready) else report("RREADY during reset");
    end

    if (enable && rst_n && !domain_reset) begin
      if (ar_waiting) begin
        assert (arvalid) else report("ARVALID dropped before ARREADY");
        assert (araddr == ar_address && arlen == ar_length)
          else report($sformatf("AR changed while waiting (%h/%0d to %h/%0d)", ar_address, ar_length, araddr, arlen));
      end
      if (arvalid) begin
        assert (arlen <= 8'd7) else report($sformatf("ARLEN %0d", arlen));
        assert (araddr[2:0] == 3'd0) else report($sformatf("ARADDR %h not 8-byte aligned", araddr));
        assert (int'(araddr[11:0]) + (int'(arlen) + 1) * 8 <= 4096)
          else report($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, int'(arlen) + 1));
      end

      // read bound
      if (arvalid && arready && longint'(araddr[31:3]) + longint'(arlen) > last_beat) begin
        violations++;
        if (!bound_reported)
          $error("read past the file's last beat: cycle %0d, ARADDR %h, ARLEN %0d, last beat %h", cycle, araddr,
                 arlen, 32'(last_beat << 3));
        bound_reported = 1'b1;
      end

      if (r_waiting)
        assert (rvalid && {rdata, rresp, rlast} == r_payload) else report("memory dropped or changed an R beat");
      if (rvalid)
        assert (rready) else report("R beat not accepted");
      if (awake >= 2)
        assert (rready) else report("RREADY low out of reset");

      if (arvalid && arready)
        outstanding++;
      if (rvalid && rready && rlast)
        outstanding--;
      assert (outstanding <= 4) else report($sformatf("%0d read bursts outstanding", outstanding));
    end

    if (!rst_n || domain_reset) begin
      outstanding = 0;
      awake <= 0;
    end else if (awake < 2) begin
      awake <= awake + 1;
    end

    ar_waiting <= rst_n && !domain_reset && arvalid && !arready;
    ar_address <= araddr;
    ar_length <= arlen;
    r_waiting <= rst_n && rvalid && !rready;
    r_payload <= {rdata, rresp, rlast};
  end

endmodule

module pjd_tb_write_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        domain_reset,
  input  logic        enable,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [63:0] wdata,
  input  logic        wlast,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  output int          violations
);

  logic        aw_waiting = 1'b0;
  logic [39:0] aw_payload = '0;
  logic        w_waiting = 1'b0;
  logic [64:0] w_payload = '0;
  logic        b_waiting = 1'b0;
  logic [1:0]  b_payload = '0;
  int          beat = 0;
  int          blocks_ahead = 0;
  int          bursts_ahead = 0;
  int          awake = 0;

  initial violations = 0;

  task automatic report(input string message);
    violations++;
    $display("BENCH ERROR %0t write master: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (enable && domain_reset) begin
      assert (!awvalid) else report("AWVALID during reset");
      assert (!wvalid) else report("WVALID during reset");
      assert (!bready) else report("BREADY during reset");
    end

    if (enable && rst_n && !domain_reset) begin
      if (aw_waiting) begin
        assert (awvalid) else report("AWVALID dropped before AWREADY");
        assert ({awaddr, awlen} == aw_payload) else report("AW changed while waiting");
      end
      if (awvalid) begin
        assert (awlen == 8'd7) else report($sformatf("AWLEN %0d", awlen));
        assert (awaddr[5:0] == 6'd0) else report($sformatf("AWADDR %h not 64-byte aligned", awaddr));
        assert (int'(awaddr[11:0]) + (int'(awlen) + 1) * 8 <= 4096)
          else report($sformatf("burst at %h crosses 4 KB", awaddr));
      end

      if (w_waiting) begin
        assert (wvalid) else report("WVALID dropped before WREADY");
        assert ({wdata, wlast} == w_payload) else report("W changed while waiting");
      end
      if (wvalid && wready) begin
        assert (wlast == (beat == 7)) else report($sformatf("WLAST %0d on beat %0d", wlast, beat + 1));
        beat = wlast || beat == 7 ? 0 : beat + 1;
      end

      if (b_waiting)
        assert (bvalid && bresp == b_payload) else report("memory dropped or changed a B response");
      if (bvalid)
        assert (bready) else report("B response not accepted");
      if (awake >= 2)
        assert (bready) else report("BREADY low out of reset");

      if (awvalid && awready)
        blocks_ahead++;
      if (wvalid && wready && wlast)
        bursts_ahead++;
      if (bvalid && bready) begin
        blocks_ahead--;
        bursts_ahead--;
      end
      assert (blocks_ahead <= 4 && bursts_ahead <= 4)
        else report($sformatf("%0d blocks ahead of their write responses", blocks_ahead > bursts_ahead ? blocks_ahead : bursts_ahead));
    end

    if (!rst_n || domain_reset) begin
      beat = 0;
      blocks_ahead = 0;
      bursts_ahead = 0;
      awake <= 0;
    end else if (awake < 2) begin
      awake <= awake + 1;
    end

    aw_waiting <= rst_n && !domain_reset && awvalid && !awready;
    aw_payload <= {awaddr, awlen};
    w_waiting <= rst_n && !domain_reset && wvalid && !wready;
    w_payload <= {wdata, wlast};
    b_waiting <= rst_n && bvalid && !bready;
    b_payload <= bresp;
  end

endmodule
