module pjd_tb_lite_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        domain_reset,
  input  logic        enable,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          violations
);

  logic        b_waiting = 1'b0;
  logic [1:0]  b_payload = '0;
  logic        r_waiting = 1'b0;
  logic [33:0] r_payload = '0;
  int          addresses = 0;
  int          data = 0;
  int          responses = 0;
  int          reads = 0;
  int          read_responses = 0;
  logic        reset_settled = 1'b0;

  initial violations = 0;

  task automatic report(input string message);
    violations++;
    $display("BENCH ERROR %0t register slave: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (enable && (!rst_n || domain_reset)) begin
      assert (!(awvalid && awready) && !(wvalid && wready) && !(arvalid && arready))
        else report("transfer accepted during reset");
    end
    // a response may take one more edge to clear if the slave resets its flops synchronously
    if (enable && domain_reset && reset_settled) begin
      assert (!bvalid) else report("BVALID during reset");
      assert (!rvalid) else report("RVALID during reset");
    end
    reset_settled <= domain_reset;

    if (enable && rst_n && !domain_reset) begin
      if (b_waiting)
        assert (bvalid && bresp == b_payload) else report("B response dropped or changed before BREADY");
      if (r_waiting)
        assert (rvalid && {rdata, rresp} == r_payload) else report("R response dropped or changed before RREADY");

      if (awvalid && awready)
        addresses++;
      if (wvalid && wready)
        data++;
      if (arvalid && arready)
        reads++;
      if (bvalid && bready) begin
        responses++;
        assert (responses <= addresses && responses <= data) else report("write response before its address and data");
      end
      if (rvalid && rready) begin
        read_responses++;
        assert (read_responses <= reads) else report("read response before its address");
      end
    end

    if (!rst_n || domain_reset) begin
      addresses = 0;
      data = 0;
      responses = 0;
      reads = 0;
      read_responses = 0;
    end

    b_waiting <= rst_n && !domain_reset && bvalid && !bready;
    b_payload <= bresp;
    r_waiting <= rst_n && !domain_reset && rvalid && !rready;
    r_payload <= {rdata, rresp};
  end

endmodule
