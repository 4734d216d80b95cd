`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 20;
  localparam int QUIET_CYCLES = 32;
  localparam int READ_TIMEOUT = 32;
  localparam int REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;

  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic        m_axi_rready;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic        m_axi_awvalid;
  logic        m_axi_awready = 1'b0;
  logic [63:0] m_axi_wdata;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b0;
  logic [1:0]  m_axi_bresp = '0;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pjd dut (.*);

  // clocks
  // both clocks change in one assignment, so that no ctl_clk edge lands a delta after its core_clk edge
  initial forever begin
    #4 {core_clk, ctl_clk} = {1'b1, ~ctl_clk};
    #4 core_clk = 1'b0;
  end

  // checks
  bit checking = 1'b0;
  int errors = 0;
  int checked = 0;
  bit no_response = 1'b0;
  bit stitched = $test$plusargs("stitched");

  function automatic void flag(string name, string value);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%0d ns: %s is %s", $time, name, value);
  endfunction

  function automatic void check_outputs();
    if ($isunknown(m_axi_arvalid)) flag("m_axi_arvalid", $sformatf("%b", m_axi_arvalid));
    if ($isunknown(m_axi_rready)) flag("m_axi_rready", $sformatf("%b", m_axi_rready));
    if ($isunknown(m_axi_awvalid)) flag("m_axi_awvalid", $sformatf("%b", m_axi_awvalid));
    if ($isunknown(m_axi_wvalid)) flag("m_axi_wvalid", $sformatf("%b", m_axi_wvalid));
    if ($isunknown(m_axi_bready)) flag("m_axi_bready", $sformatf("%b", m_axi_bready));
    if ($isunknown(s_axil_awready)) flag("s_axil_awready", $sformatf("%b", s_axil_awready));
    if ($isunknown(s_axil_wready)) flag("s_axil_wready", $sformatf("%b", s_axil_wready));
    if ($isunknown(s_axil_bvalid)) flag("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
    if ($isunknown(s_axil_arready)) flag("s_axil_arready", $sformatf("%b", s_axil_arready));
    if ($isunknown(s_axil_rvalid)) flag("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
    if ($isunknown(irq)) flag("irq", $sformatf("%b", irq));
    // a stitched netlist's scan outputs carry the last flop of each chain, which in four chains is an
    // SRAM read register without reset, so only a netlist before stitching is held to them
    if (!scan_en && !stitched && $isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));

    // payloads while their valid is high
    if (m_axi_arvalid === 1'b1) begin
      if ($isunknown(m_axi_araddr)) flag("m_axi_araddr", $sformatf("%b", m_axi_araddr));
      if ($isunknown(m_axi_arlen)) flag("m_axi_arlen", $sformatf("%b", m_axi_arlen));
    end
    if (m_axi_awvalid === 1'b1) begin
      if ($isunknown(m_axi_awaddr)) flag("m_axi_awaddr", $sformatf("%b", m_axi_awaddr));
      if ($isunknown(m_axi_awlen)) flag("m_axi_awlen", $sformatf("%b", m_axi_awlen));
    end
    if (m_axi_wvalid === 1'b1) begin
      if ($isunknown(m_axi_wlast)) flag("m_axi_wlast", $sformatf("%b", m_axi_wlast));
      if ($isunknown(m_axi_wdata)) flag("m_axi_wdata", $sformatf("%b", m_axi_wdata));
    end
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) flag("s_axil_bresp", $sformatf("%b", s_axil_bresp));
    if (s_axil_rvalid === 1'b1) begin
      if ($isunknown(s_axil_rresp)) flag("s_axil_rresp", $sformatf("%b", s_axil_rresp));
      if ($isunknown(s_axil_rdata)) flag("s_axil_rdata", $sformatf("%b", s_axil_rdata));
    end
    checked++;
  endfunction

  // outputs are sampled mid-cycle, away from the edges
  always @(negedge core_clk)
    if (checking)
      check_outputs();

  // sequence
  initial begin
    int wait_cycles;

    // the reset synchronizers take three edges of their own clock to assert the domain reset,
    // so the outputs are judged only in the second half of the reset
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    {core_rst_n, ctl_rst_n} = 2'b11;
    $display("reset released at %0d ns", $time);

    checking = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1'b1;
    repeat (QUIET_CYCLES) @(negedge core_clk);

    // register read of ID
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 8'h00;
    s_axil_rready = 1'b1;
    wait_cycles = 0;
    while (s_axil_arready !== 1'b1 && wait_cycles < READ_TIMEOUT) begin
      @(negedge ctl_clk);
      wait_cycles++;
    end
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && wait_cycles < READ_TIMEOUT) begin
      @(negedge ctl_clk);
      wait_cycles++;
    end
    if (s_axil_rvalid !== 1'b1) begin
      no_response = 1'b1;
      $error("no read response within %0d ctl_clk cycles", READ_TIMEOUT);
    end else begin
      $display("ID read as %h", s_axil_rdata);
    end
    @(negedge ctl_clk);
    s_axil_rready = 1'b0;
    repeat (4) @(negedge core_clk);

    if (errors == 0 && !no_response) begin
      $display("%0d samples without X or Z", checked);
      $display("XCHECK PASS");
    end else begin
      if (errors > 0)
        $error("%0d unknown values in %0d samples", errors, checked);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
