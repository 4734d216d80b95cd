`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam int HALF_PERIOD = 20;
  localparam int REPORT_LIMIT = 4;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ctl_rst_n = 1'b1;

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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pjd dut (.*);

  // tester clock on both clock ports, in one assignment so that neither edge lags
  initial forever begin
    #HALF_PERIOD {core_clk, ctl_clk} = 2'b11;
    #HALF_PERIOD {core_clk, ctl_clk} = 2'b00;
  end

  int unsigned length [CHAINS];
  int unsigned invert [CHAINS];
  int unsigned state [CHAINS];
  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int wrong [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int unsigned longest = 0;
    int failed = 0;

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] == 0)
        $fatal(1, "no +length%0d", i);
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), invert[i]))
        invert[i] = 0;
      if (length[i] > longest)
        longest = length[i];
      state[i] = 32'h9e3779b9 * (i + 1);
    end

    // scan_in is set mid-cycle, and the bit taken at edge k leaves chain i after edge k + length - 1
    for (int unsigned cycle = 1; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = next_bit(i);
        pattern[i].push_back(scan_in[i]);
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle < length[i] + PATTERN_BITS) begin
          logic expected;
          expected = pattern[i][cycle - length[i]] ^ invert[i][0];
          if (scan_out[i] === expected) begin
            matched[i]++;
          end else begin
            wrong[i]++;
            if (wrong[i] <= REPORT_LIMIT)
              $display("chain %0d: cycle %0d gave %b for %b", i, cycle, scan_out[i], expected);
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d of %0d bits as expected", i, length[i], matched[i], PATTERN_BITS);
      if (matched[i] != PATTERN_BITS)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d chains failed", failed);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
