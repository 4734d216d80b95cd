`timescale 1ns/1ps

`include "pjd_tb_memory.sv"
`include "pjd_tb_axi_check.sv"
`include "pjd_tb_lite_check.sv"

module pjd_tb;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CMD = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] REG_SRC_ADDR = 8'h14;
  localparam logic [7:0] REG_SRC_LEN = 8'h18;
  localparam logic [7:0] REG_Y_BASE = 8'h1C;
  localparam logic [7:0] REG_CB_BASE = 8'h20;
  localparam logic [7:0] REG_CR_BASE = 8'h24;
  localparam logic [7:0] REG_WINDOW = 8'h28;
  localparam logic [7:0] REG_INFO = 8'h2C;

  localparam logic [31:0] ID_VALUE = 32'h504A_4401;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0F07;
  localparam logic [31:0] INFO_FIELDS = 32'h9FFF_F7FF;

  localparam logic [1:0] CMD_INDEX = 2'b01;
  localparam logic [1:0] CMD_DECODE = 2'b10;
  localparam logic [1:0] CMD_BOTH = 2'b11;

  localparam int ERR_RDERR = 8;
  localparam int ERR_WRERR = 9;
  localparam int ERR_NOINDEX = 10;
  localparam int ERR_WINDOW = 12;
  localparam int ERR_SIZE = 13;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] SOURCE_BASE = 32'h1000_0FE8;
  localparam logic [63:0] UNWRITTEN = 64'hDEAD_BEEF_DEAD_BEEF;
  localparam logic [63:0] MISSING = 64'h0BAD_F11E_0BAD_F11E;
  localparam int PARAM_WORDS = 20;
  localparam int SOURCE_WORDS = 1 << 15;
  localparam int PLANE_WORDS = 1 << 14;
  localparam int LITE_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;

  // run options
  string test_name = "";
  string case_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 8.0;
  int read_latency = 20;
  int unsigned seed = 1;
  longint watchdog_cycles = 1_500_000;
  bit memory_stall = 1'b0;
  bit memory_hold = 1'b0;
  bit lite_stall = 1'b0;
  logic [31:0] read_error_low = '0;
  logic [31:0] read_error_high = '0;
  logic [31:0] write_error_low = '0;
  logic [31:0] write_error_high = '0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // each domain leaves reset on the third edge of its own clock
  logic [2:0] core_sync = 3'b111;
  logic [2:0] ctl_sync = 3'b111;
  logic core_checks = 1'b0;
  logic ctl_checks = 1'b0;
  wire core_domain_reset = !core_sync[2];
  wire ctl_domain_reset = !ctl_sync[2];

  always @(posedge core_clk) begin
    core_sync <= {core_sync[1:0], core_rst_n};
    core_cycle <= core_cycle + 1;
    if (core_domain_reset)
      core_checks <= 1'b1;
  end

  always @(posedge ctl_clk) begin
    ctl_sync <= {ctl_sync[1:0], ctl_rst_n};
    if (ctl_domain_reset)
      ctl_checks <= 1'b1;
  end

  // design
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;

  logic [7:0]  lite_awaddr = '0;
  logic        lite_awvalid = 1'b0;
  logic [31:0] lite_wdata = '0;
  logic [3:0]  lite_wstrb = 4'hF;
  logic        lite_wvalid = 1'b0;
  logic        lite_bready = 1'b0;
  logic [7:0]  lite_araddr = '0;
  logic        lite_arvalid = 1'b0;
  logic        lite_rready = 1'b0;

  wire         s_axil_awvalid = lite_awvalid && ctl_rst_n;
  wire         s_axil_wvalid = lite_wvalid && ctl_rst_n;
  wire         s_axil_bready = lite_bready && ctl_rst_n;
  wire         s_axil_arvalid = lite_arvalid && ctl_rst_n;
  wire         s_axil_rready = lite_rready && ctl_rst_n;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  logic        irq;
  logic [7:0]  scan_out;

  pjd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (lite_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (lite_wdata),
    .s_axil_wstrb   (lite_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (lite_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // file bounds, as the registers hold them and as the last START latched them
  logic [31:0] source_register = '0;
  logic [31:0] length_register = '0;
  longint file_last_beat = -1;

  always @(negedge ctl_rst_n) begin
    source_register = '0;
    length_register = '0;
  end

  // memory and protocol checks
  int reads_outstanding;
  int writes_outstanding;
  int read_violations;
  int write_violations;
  int lite_violations;

  pjd_tb_memory memory (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .araddr             (m_axi_araddr),
    .arlen              (m_axi_arlen),
    .arvalid            (m_axi_arvalid),
    .arready            (m_axi_arready),
    .rdata              (m_axi_rdata),
    .rresp              (m_axi_rresp),
    .rlast              (m_axi_rlast),
    .rvalid             (m_axi_rvalid),
    .rready             (m_axi_rready),
    .awaddr             (m_axi_awaddr),
    .awlen              (m_axi_awlen),
    .awvalid            (m_axi_awvalid),
    .awready            (m_axi_awready),
    .wdata              (m_axi_wdata),
    .wlast              (m_axi_wlast),
    .wvalid             (m_axi_wvalid),
    .wready             (m_axi_wready),
    .bresp              (m_axi_bresp),
    .bvalid             (m_axi_bvalid),
    .bready             (m_axi_bready),
    .read_latency       (read_latency),
    .stall              (memory_stall),
    .hold_reads         (memory_hold),
    .seed               (seed),
    .read_error_low     (read_error_low),
    .read_error_high    (read_error_high),
    .write_error_low    (write_error_low),
    .write_error_high   (write_error_high),
    .last_beat          (file_last_beat),
    .reads_outstanding  (reads_outstanding),
    .writes_outstanding (writes_outstanding)
  );

  pjd_tb_read_check read_check (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .domain_reset (core_domain_reset),
    .enable       (core_checks),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .cycle        (core_cycle),
    .last_beat    (file_last_beat),
    .violations   (read_violations)
  );

  pjd_tb_write_check write_check (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .domain_reset (core_domain_reset),
    .enable       (core_checks),
    .awaddr       (m_axi_awaddr),
    .awlen        (m_axi_awlen),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .wdata        (m_axi_wdata),
    .wlast        (m_axi_wlast),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .bresp        (m_axi_bresp),
    .bvalid       (m_axi_bvalid),
    .bready       (m_axi_bready),
    .violations   (write_violations)
  );

  pjd_tb_lite_check lite_check (
    .clk          (ctl_clk),
    .rst_n        (ctl_rst_n),
    .domain_reset (ctl_domain_reset),
    .enable       (ctl_checks),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .bresp        (s_axil_bresp),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready),
    .violations   (lite_violations)
  );

  // loop bounds held in variables, so that the simulator does not unroll every copy of the loops
  int components = 3;
  int beats = 8;

  // verdict
  int failures = 0;

  function automatic int errors();
    return failures + read_violations + write_violations + lite_violations;
  endfunction

  function automatic void stop(input string reason);
    $display("BENCH FAIL %s (%0d errors, test %s, case %s, %0t)", reason, errors(), test_name, case_name, $time);
    $fatal(1, "bench failed");
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH ERROR %0t %s", $time, message);
  endfunction

  always @(posedge core_clk) begin
    if (errors() >= ERROR_LIMIT)
      stop("too many errors");
    if (core_cycle > watchdog_cycles)
      stop("watchdog");
  end

  // case data
  logic [31:0] params [0:PARAM_WORDS-1];
  logic [63:0] source_words [0:SOURCE_WORDS-1];
  logic [63:0] expect_words [0:PLANE_WORDS-1];

  logic [1:0] case_command;
  int case_src_len;
  int case_first;
  int case_count;
  int case_error;
  int case_blocks;
  logic [1:0] case_second;
  int case_second_first;
  int case_second_count;
  int case_cycle_bound;
  bit case_yuv420;
  int case_width;
  int case_height;
  int case_scans;
  int tile_cols [3];
  int tile_rows [3];
  int plane_blocks [3];
  int plane_offset [3];
  int plane_words;
  int image_blocks;
  int mcu_rows;
  int row_blocks;
  int passes;
  logic [31:0] source_base = SOURCE_BASE;
  logic [31:0] plane_base [3];

  // command under way
  logic [1:0] command_bits = 2'b00;
  bit command_no_writes = 1'b1;
  bit command_window = 1'b0;
  int command_first = 0;
  int command_count = 0;
  bit command_check_data = 1'b0;
  int command_expected_blocks = -1;
  int command_expected_error = 0;
  int command_blocks = 0;
  longint first_retire = 0;
  longint last_retire = 0;
  logic [31:0] command_base [3];
  bit block_seen [0:PLANE_WORDS/8-1];

  bit engine_idle = 1'b1;
  bit idle_reported = 1'b0;
  bit event_expected = 1'b0;
  bit irq_seen = 1'b0;
  bit indexed = 1'b0;
  int starts = 0;
  int events = 0;

  function automatic string component_name(input int component);
    return component == 0 ? "Y" : component == 1 ? "Cb" : "Cr";
  endfunction

  function automatic int block_row(input int component, input int by);
    return case_yuv420 && component == 0 ? by / 2 : by;
  endfunction

  // written blocks
  function automatic void check_block(input logic [31:0] address, input logic [511:0] data, input longint cycle);
    int component;
    int index;
    int bx;
    int by;
    int row;
    int word;
    bit unwritten;
    string where;

    component = -1;
    index = 0;
    for (int c = 0; c < components; c++) begin
      if (longint'(address) >= longint'(command_base[c]) &&
          longint'(address) < longint'(command_base[c]) + 64 * longint'(plane_blocks[c])) begin
        component = c;
        index = int'((longint'(address) - longint'(command_base[c])) / 64);
      end
    end
    if (component < 0) begin
      fail($sformatf("block written at %h, outside the planes", address));
      return;
    end

    bx = index % tile_cols[component];
    by = index / tile_cols[component];
    row = block_row(component, by);
    where = $sformatf("%s block (%0d,%0d)", component_name(component), bx, by);
    word = plane_offset[component] + index * 8;

    if (command_no_writes)
      fail($sformatf("%s written by a command that writes nothing", where));
    if (command_window && (row < command_first || row >= command_first + command_count))
      fail($sformatf("%s of MCU row %0d written, window is %0d+%0d", where, row, command_first, command_count));
    if (block_seen[word / 8])
      fail($sformatf("%s written twice", where));
    block_seen[word / 8] = 1'b1;

    if (command_blocks == 0)
      first_retire = cycle;
    last_retire = cycle;
    command_blocks++;

    if (command_check_data) begin
      unwritten = 1'b1;
      for (int y = 0; y < beats; y++)
        unwritten &= expect_words[word + y] == UNWRITTEN;
      if (unwritten) begin
        fail($sformatf("%s written, the model leaves it unwritten", where));
      end else begin
        for (int y = 0; y < beats; y++) begin
          if (data[y * 64 +: 64] !== expect_words[word + y]) begin
            fail($sformatf("%s row %0d is %h, expected %h", where, y, data[y * 64 +: 64], expect_words[word + y]));
            break;
          end
        end
      end
    end
  endfunction

  logic [31:0]  aw_queue [$];
  logic [511:0] w_queue [$];
  longint       w_cycles [$];
  logic [511:0] w_block = '0;
  int           w_beat = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || core_domain_reset) begin
      aw_queue.delete();
      w_queue.delete();
      w_cycles.delete();
      w_beat = 0;
    end else if (core_checks) begin
      if (m_axi_awvalid && m_axi_awready)
        aw_queue.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready) begin
        if (w_beat < 8)
          w_block[w_beat * 64 +: 64] = m_axi_wdata;
        w_beat++;
        if (m_axi_wlast) begin
          w_queue.push_back(w_block);
          w_cycles.push_back(core_cycle);
          w_beat = 0;
        end
      end
      while (aw_queue.size() != 0 && w_queue.size() != 0)
        check_block(aw_queue.pop_front(), w_queue.pop_front(), w_cycles.pop_front());
    end
  end

  // no request without a command
  always @(posedge core_clk) begin
    if (core_checks && core_rst_n && !core_domain_reset && engine_idle && !idle_reported &&
        (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
      fail("AXI request while no command runs");
      idle_reported = 1'b1;
    end
  end

  function automatic void set_idle();
    engine_idle = 1'b1;
    idle_reported = 1'b0;
  endfunction

  // interrupt
  logic irq_previous = 1'b0;

  always @(posedge ctl_clk) begin
    if (ctl_checks && ctl_rst_n && !ctl_domain_reset) begin
      if (irq === 1'b1)
        irq_seen = 1'b1;
      if (irq === 1'b1 && irq_previous !== 1'b1) begin
        if (!event_expected)
          fail("interrupt with no command ending");
        else if (reads_outstanding != 0 || writes_outstanding != 0)
          fail($sformatf("interrupt with %0d reads and %0d writes outstanding", reads_outstanding, writes_outstanding));
        else if (command_check_data && command_expected_blocks >= 0 && command_blocks != command_expected_blocks)
          fail($sformatf("interrupt after %0d of %0d blocks", command_blocks, command_expected_blocks));
      end
    end
    irq_previous <= irq;
  end

  // register manager
  int unsigned lite_random = 32'h1234_5677;

  function automatic int lite_delay();
    if (!lite_stall)
      return 0;
    lite_random ^= lite_random << 13;
    lite_random ^= lite_random >> 17;
    lite_random ^= lite_random << 5;
    return int'(lite_random % 4);
  endfunction

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit hold_response, output logic [1:0] response, output bit completed);
    int address_wait;
    int data_wait;
    int response_wait;
    int cycles;
    bit address_done;
    bit data_done;

    address_wait = lite_delay();
    data_wait = lite_delay();
    response_wait = lite_delay();
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    cycles = 0;

    lite_awaddr <= address;
    lite_wdata <= data;
    lite_wstrb <= strobe;
    lite_awvalid <= address_wait == 0;
    lite_wvalid <= data_wait == 0;
    lite_bready <= !hold_response && response_wait == 0;

    forever begin
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        lite_awvalid <= 1'b0;
        lite_wvalid <= 1'b0;
        lite_bready <= 1'b0;
        return;
      end
      if (lite_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        lite_awvalid <= 1'b0;
      end
      if (lite_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
        lite_wvalid <= 1'b0;
      end
      if (lite_bready && s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        completed = 1'b1;
        lite_bready <= 1'b0;
        return;
      end
      address_wait--;
      data_wait--;
      response_wait--;
      cycles++;
      if (!address_done && !lite_awvalid && address_wait <= 0)
        lite_awvalid <= 1'b1;
      if (!data_done && !lite_wvalid && data_wait <= 0)
        lite_wvalid <= 1'b1;
      if (!hold_response && !lite_bready && response_wait <= 0)
        lite_bready <= 1'b1;
      if (cycles > LITE_TIMEOUT && !hold_response)
        stop($sformatf("no response to a register write at %h", address));
    end
  endtask

  task automatic lite_read(input logic [7:0] address, input bit hold_response,
                           output logic [31:0] data, output logic [1:0] response, output bit completed);
    int address_wait;
    int response_wait;
    int cycles;
    bit address_done;

    address_wait = lite_delay();
    response_wait = lite_delay();
    address_done = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    cycles = 0;

    lite_araddr <= address;
    lite_arvalid <= address_wait == 0;
    lite_rready <= !hold_response && response_wait == 0;

    forever begin
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        lite_arvalid <= 1'b0;
        lite_rready <= 1'b0;
        return;
      end
      if (lite_arvalid && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        lite_arvalid <= 1'b0;
      end
      if (lite_rready && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        completed = 1'b1;
        lite_rready <= 1'b0;
        return;
      end
      address_wait--;
      response_wait--;
      cycles++;
      if (!address_done && !lite_arvalid && address_wait <= 0)
        lite_arvalid <= 1'b1;
      if (!hold_response && !lite_rready && response_wait <= 0)
        lite_rready <= 1'b1;
      if (cycles > LITE_TIMEOUT && !hold_response)
        stop($sformatf("no response to a register read at %h", address));
    end
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID:         return "ID";
      REG_CMD:        return "CMD";
      REG_STATUS:     return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_SRC_ADDR:   return "SRC_ADDR";
      REG_SRC_LEN:    return "SRC_LEN";
      REG_Y_BASE:     return "Y_BASE";
      REG_CB_BASE:    return "CB_BASE";
      REG_CR_BASE:    return "CR_BASE";
      REG_WINDOW:     return "WINDOW";
      REG_INFO:       return "INFO";
      default:        return $sformatf("address %h", address);
    endcase
  endfunction

  // one agent a direction, so that a read and a write can meet in one cycle
  logic [7:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = 4'hF;
  bit          write_hold = 1'b0;
  bit          write_checked = 1'b0;
  logic [1:0]  write_expected = OKAY;
  int          write_requests = 0;
  int          write_replies = 0;
  logic [1:0]  write_response;
  bit          write_completed;

  logic [7:0]  read_address = '0;
  bit          read_hold = 1'b0;
  bit          read_checked = 1'b0;
  logic [1:0]  read_expected = OKAY;
  logic [31:0] read_value = '0;
  logic [31:0] read_mask = '0;
  int          read_requests = 0;
  int          read_replies = 0;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_completed;

  initial begin
    forever begin
      wait (write_requests != write_replies);
      lite_write(write_address, write_data, write_strobe, write_hold, write_response, write_completed);
      if (write_checked) begin
        if (!write_completed)
          stop($sformatf("write of %s cut by reset", register_name(write_address)));
        if (write_response !== write_expected)
          fail($sformatf("write of %h to %s answered %b, expected %b", write_data, register_name(write_address),
                         write_response, write_expected));
      end
      write_replies = write_requests;
    end
  end

  initial begin
    forever begin
      wait (read_requests != read_replies);
      lite_read(read_address, read_hold, read_data, read_response, read_completed);
      if (read_checked) begin
        if (!read_completed)
          stop($sformatf("read of %s cut by reset", register_name(read_address)));
        if (read_response !== read_expected)
          fail($sformatf("read of %s answered %b, expected %b", register_name(read_address), read_response, read_expected));
        if ((read_data & read_mask) !== (read_value & read_mask))
          fail($sformatf("%s reads %h, expected %h under mask %h", register_name(read_address), read_data, read_value, read_mask));
      end
      read_replies = read_requests;
    end
  end

  task automatic post_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input bit hold = 1'b0, input bit check = 1'b0, input logic [1:0] expected = OKAY);
    if (address == REG_SRC_ADDR)
      source_register = data & 32'hFFFF_FFF8;
    if (address == REG_SRC_LEN)
      length_register = data & 32'h007F_FFFF;
    if (address == REG_CMD && data[1:0] != 2'b00 && !(check && expected != OKAY))
      file_last_beat = (longint'(source_register) + longint'(length_register) - 1) >>> 3;

    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_hold = hold;
    write_checked = check;
    write_expected = expected;
    write_requests++;
  endtask

  task automatic post_read(input logic [7:0] address, input bit hold = 1'b0, input bit check = 1'b0,
                           input logic [1:0] expected = OKAY, input logic [31:0] value = '0, input logic [31:0] mask = '0);
    read_address = address;
    read_hold = hold;
    read_checked = check;
    read_expected = expected;
    read_value = value;
    read_mask = mask;
    read_requests++;
  endtask

  task automatic take_write(output logic [1:0] response, output bit completed);
    wait (write_replies == write_requests);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic take_read(output logic [31:0] data, output logic [1:0] response, output bit completed);
    wait (read_replies == read_requests);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    post_write(address, data, strobe, 1'b0, 1'b1, expected);
    wait (write_replies == write_requests);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    post_read(address, 1'b0, 1'b1, expected);
    wait (read_replies == read_requests);
    data = read_data;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask = '1,
                            input logic [1:0] expected = OKAY);
    post_read(address, 1'b0, 1'b1, expected, value, mask);
    wait (read_replies == read_requests);
  endtask

  function automatic logic [31:0] window_value(input int first, input int count);
    return {7'd0, 9'(count), 7'd0, 9'(first)};
  endfunction

  // cases
  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int words;

    folder = {cases_dir, "/", name};
    foreach (params[i])
      params[i] = '1;
    foreach (source_words[i])
      source_words[i] = MISSING;
    foreach (expect_words[i])
      expect_words[i] = MISSING;
    if (!file_exists({folder, "/params.hex"}) || !file_exists({folder, "/jpeg.hex"}) || !file_exists({folder, "/expect.hex"}))
      stop($sformatf("case %s is missing from %s", name, cases_dir));
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/jpeg.hex"}, source_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    case_name = name;

    foreach (params[i])
      if (params[i] === '1)
        stop($sformatf("params.hex of %s has fewer than %0d words", name, PARAM_WORDS));
    case_command = params[0][1:0];
    case_src_len = int'(params[1]);
    case_first = int'(params[2]);
    case_count = int'(params[3]);
    case_error = int'(params[4]);
    case_yuv420 = params[5][0];
    case_width = int'(params[6]);
    case_height = int'(params[7]);
    case_scans = int'(params[14]);
    case_blocks = int'(params[15]);
    case_second = params[16][1:0];
    case_second_first = int'(params[17]);
    case_second_count = int'(params[18]);
    case_cycle_bound = int'(params[19]);

    plane_words = 0;
    image_blocks = 0;
    for (int c = 0; c < components; c++) begin
      tile_cols[c] = int'(params[8 + c]);
      tile_rows[c] = int'(params[11 + c]);
      plane_blocks[c] = tile_cols[c] * tile_rows[c];
      plane_offset[c] = plane_words;
      plane_words += plane_blocks[c] * 8;
      image_blocks += plane_blocks[c];
    end
    mcu_rows = tile_rows[1];
    row_blocks = tile_cols[0] * (case_yuv420 ? 2 : 1) + tile_cols[1] + tile_cols[2];
    // the command bounds allow for a chain of four lanes
    passes = case_scans > 4 ? (case_scans + 3) / 4 : 1;

    words = (case_src_len + 7) / 8;
    if (words > SOURCE_WORDS || plane_words > PLANE_WORDS)
      stop($sformatf("case %s does not fit the bench", name));
    if (words > 0 && source_words[words - 1] === MISSING)
      stop($sformatf("jpeg.hex of %s is shorter than SRC_LEN", name));
    if (expect_words[plane_words > 0 ? plane_words - 1 : 0] === MISSING || expect_words[plane_words > 0 ? plane_words : 1] !== MISSING)
      stop($sformatf("expect.hex of %s does not hold the planes that params.hex gives", name));

    plane_base[0] = 32'h4000_0000;
    plane_base[1] = ((plane_base[0] + 32'(plane_blocks[0] * 64) + 32'hFFF) & ~32'hFFF) + 32'h0000_2040;
    plane_base[2] = 32'h3800_0FC0;

    store_file(SOURCE_BASE);

    $display("case %s: %0dx%0d %s, %0d scans, %0d blocks, SRC_LEN %0d", name, case_width, case_height,
             case_yuv420 ? "4:2:0" : "4:4:4", case_scans, image_blocks, case_src_len);
  endtask

  function automatic void store_file(input logic [31:0] base);
    source_base = base;
    memory.clear();
    for (int i = 0; i < (case_src_len + 7) / 8; i++)
      memory.write_word(source_base + 32'(i * 8), source_words[i]);
  endfunction

  task automatic program_case();
    reg_write(REG_SRC_ADDR, source_base);
    reg_write(REG_SRC_LEN, case_src_len);
    reg_write(REG_Y_BASE, plane_base[0]);
    reg_write(REG_CB_BASE, plane_base[1]);
    reg_write(REG_CR_BASE, plane_base[2]);
    reg_write(REG_IRQ_ENABLE, 32'h3);
  endtask

  function automatic void fill_planes();
    for (int c = 0; c < components; c++)
      for (int w = 0; w < plane_blocks[c] * 8; w++)
        memory.write_word(plane_base[c] + 32'(w * 8), UNWRITTEN);
  endfunction

  // every plane word against the model, or against the fill outside a window
  function automatic void compare_planes(input bit window, input int first, input int count);
    int mismatches;
    logic [63:0] found;
    logic [63:0] wanted;
    int row;

    mismatches = 0;
    for (int c = 0; c < components; c++) begin
      for (int index = 0; index < plane_blocks[c]; index++) begin
        row = block_row(c, index / tile_cols[c]);
        for (int y = 0; y < beats; y++) begin
          found = memory.read_word(plane_base[c] + 32'(index * 64 + y * 8));
          wanted = !window || (row >= first && row < first + count) ? expect_words[plane_offset[c] + index * 8 + y] : UNWRITTEN;
          if (found !== wanted) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("%s plane, block (%0d,%0d) row %0d holds %h, expected %h", component_name(c),
                             index % tile_cols[c], index / tile_cols[c], y, found, wanted));
          end
        end
      end
    end
    if (mismatches > 3)
      fail($sformatf("%0d plane words differ in all", mismatches));
  endfunction

  // commands
  function automatic longint command_bound();
    longint bound;

    bound = 20_000 + 200 * longint'(passes) * longint'(image_blocks);
    if (memory_stall)
      bound = bound * 3;
    return bound;
  endfunction

  function automatic void expect_command(input logic [1:0] command, input int first, input int count,
                                         input int expected_blocks, input int expected_error, input bit check_data);
    command_bits = command;
    command_no_writes = !command[1];
    command_window = command == CMD_DECODE;
    command_first = first;
    command_count = count;
    command_expected_blocks = expected_blocks;
    command_expected_error = expected_error;
    command_check_data = check_data && expected_error == 0;
    command_blocks = 0;
    command_base = plane_base;
    foreach (block_seen[i])
      block_seen[i] = 1'b0;
  endfunction

  task automatic wait_end(input bit use_irq);
    longint limit;
    logic [31:0] status;

    limit = core_cycle + command_bound();
    if (use_irq) begin
      while (irq !== 1'b1) begin
        @(posedge ctl_clk);
        if (core_cycle > limit)
          stop("command did not end");
      end
    end else begin
      do begin
        repeat (8) @(posedge ctl_clk);
        reg_read(REG_STATUS, status);
        if (core_cycle > limit)
          stop("command did not end");
      end while (status[0] !== 1'b0);
    end
    set_idle();
  endtask

  task automatic check_end();
    logic [31:0] status;
    logic [31:0] pending;

    events++;
    if (command_expected_error != 0)
      indexed = 1'b0;
    else if (command_bits[0])
      indexed = 1'b1;

    reg_read(REG_STATUS, status);
    if ((status & STATUS_FIELDS) !== {20'd0, 4'(command_expected_error), 5'd0, indexed, 2'b00})
      fail($sformatf("STATUS %h at the end of command %0d, expected ERROR %0d, INDEXED %0d", status,
                     command_bits, command_expected_error, indexed));
    reg_read(REG_IRQ_STATUS, pending);
    if (pending[1:0] !== (command_expected_error != 0 ? 2'b10 : 2'b01))
      fail($sformatf("IRQ_STATUS %h at the end of command %0d", pending, command_bits));
    if (command_check_data && command_expected_blocks >= 0 && command_blocks != command_expected_blocks)
      fail($sformatf("%0d blocks written, expected %0d", command_blocks, command_expected_blocks));
    if (indexed && case_width != 0)
      reg_expect(REG_INFO, {case_yuv420, 2'd0, 5'(case_scans), 12'(case_height), 1'b0, 11'(case_width)}, INFO_FIELDS);
    clear_interrupt();
  endtask

  task automatic clear_interrupt();
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h3);
    repeat (3) @(posedge ctl_clk);
    if (irq !== 1'b0)
      fail("irq stays high with IRQ_STATUS clear");
    event_expected = 1'b0;
  endtask

  task automatic start(input logic [1:0] command, input logic [1:0] expected = OKAY);
    if (expected == OKAY) begin
      engine_idle = 1'b0;
      event_expected = 1'b1;
      irq_seen = 1'b0;
    end
    reg_write(REG_CMD, 32'(command), expected);
    if (expected == OKAY)
      starts++;
  endtask

  // one process runs every command, which keeps the simulator's inlined code small
  logic [1:0] job_command = 2'b00;
  int job_first = 0;
  int job_count = 0;
  int job_blocks = 0;
  int job_error = 0;
  bit job_check = 1'b0;
  bit job_irq = 1'b1;
  int job_requests = 0;
  int job_replies = 0;

  initial begin
    logic [31:0] status;

    forever begin
      wait (job_requests != job_replies);
      reg_write(REG_WINDOW, window_value(job_first, job_count));
      expect_command(job_command, job_first, job_count, job_blocks, job_error, job_check);
      start(job_command);

      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1) begin
        if (status[11:8] !== 4'd0)
          fail($sformatf("STATUS.ERROR %0d after a START", status[11:8]));
        if (job_command[0] && status[2] !== 1'b0)
          fail("STATUS.INDEXED still set after a START with INDEX");
      end else if (job_error == 0 && image_blocks > 0) begin
        fail($sformatf("STATUS %h right after a START, BUSY expected", status));
      end

      wait_end(job_irq);
      check_end();
      job_replies = job_requests;
    end
  end

  task automatic run_command(input logic [1:0] command, input int first, input int count, input int expected_blocks,
                             input int expected_error, input bit check_data = 1'b1, input bit use_irq = 1'b1);
    job_command = command;
    job_first = first;
    job_count = count;
    job_blocks = expected_blocks;
    job_error = expected_error;
    job_check = check_data;
    job_irq = use_irq;
    job_requests++;
    wait (job_replies == job_requests);
  endtask

  function automatic void report_cycles(input bit figure);
    real block_cycles;

    if (command_blocks < 2)
      return;
    block_cycles = real'(last_retire - first_retire) / real'(command_blocks - 1);
    $display("case %s: %0d blocks, %0.2f cycles a block", case_name, command_blocks, block_cycles);
    if (figure)
      $display("FIGURE block_cycles %0.2f", block_cycles);
    if (case_cycle_bound != 0 && block_cycles > real'(case_cycle_bound))
      fail($sformatf("%0.2f cycles a block, bound %0d", block_cycles, case_cycle_bound));
  endfunction

  task automatic run_case(input string name, input bit figure = 1'b0, input logic [31:0] file_end = '0);
    load_case(name);
    if (file_end != '0) begin
      store_file((file_end - 32'(case_src_len)) & ~32'h7);
      $display("file placed at %h, last byte at %h", source_base, source_base + 32'(case_src_len) - 1);
    end
    program_case();
    fill_planes();

    // a case that opens with a DECODE alone expects no completed INDEX, and an error clears it
    if (case_command == CMD_DECODE && indexed)
      run_size_error();

    if (case_second == 2'b00) begin
      run_command(case_command, case_first, case_count, case_blocks, case_error);
    end else begin
      run_command(case_command, case_first, case_count, case_command[1] ? -1 : 0, 0);
      run_command(case_second, case_second_first, case_second_count, case_blocks, case_error);
    end

    if (case_error == 0) begin
      compare_planes(1'b0, 0, 0);
      report_cycles(figure);
    end
    if (figure && case_cycle_bound == 0)
      fail("the workload case gives no cycle bound");
  endtask

  task automatic run_case_latency(input string name, input int latency);
    int saved;

    saved = read_latency;
    read_latency = latency;
    $display("read latency %0d", read_latency);
    run_case(name);
    read_latency = saved;
  endtask

  task automatic run_size_error();
    reg_write(REG_SRC_LEN, 32'd0);
    run_command(CMD_INDEX, 0, 1, 0, ERR_SIZE);
    reg_write(REG_SRC_LEN, case_src_len);
  endtask

  task automatic set_start_parity(input bit odd);
    if (starts % 2 != int'(odd))
      run_size_error();
  endtask

  // the DECODE that follows is an odd or an even START, with INDEXED set
  task automatic prepare_decode(input bit odd);
    if (!indexed && starts % 2 != int'(odd))
      run_size_error();
    if (!indexed || starts % 2 == int'(odd))
      run_command(CMD_INDEX, 0, mcu_rows, 0, 0);
  endtask

  // a DECODE window against a case that the model decodes whole
  task automatic decode_window(input int first, input int count);
    fill_planes();
    run_command(CMD_DECODE, first, count, count * row_blocks, 0);
    compare_planes(1'b1, first, count);
  endtask

  task automatic wait_blocks(input int count);
    longint limit;

    limit = core_cycle + command_bound();
    while (command_blocks < count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        stop($sformatf("%0d of %0d blocks written", command_blocks, count));
    end
  endtask

  // reads and writes both in flight, if the design gets there within a few cycles
  task automatic wait_traffic();
    for (int i = 0; i < 200 && !(reads_outstanding > 0 && writes_outstanding > 0); i++)
      @(posedge core_clk);
    $display("reset with %0d reads and %0d writes outstanding, %0d blocks written, %0d STARTs and %0d events before it",
             reads_outstanding, writes_outstanding, command_blocks, starts, events);
  endtask

  // shortened bursts at the end of the file. the header unit's walk reads the last beat once, so the
  // first burst of a command that ends there is its own, and a later one of fewer than eight beats is
  // a lane's. the memory holds read data until the write error is answered, so that the abort meets
  // the shortened burst outstanding
  localparam int SHORTENED_ONLY = 0;
  localparam int SHORTENED_READ_ERROR = 1;
  localparam int SHORTENED_WRITE_ERROR = 2;

  bit shortened_armed = 1'b0;
  int shortened_action = SHORTENED_ONLY;
  bit shortened_seen = 1'b0;
  int shortened_ahead = 0;
  int ending_bursts = 0;
  int reads_in_flight = 0;
  int writes_in_flight = 0;
  bit write_error_seen = 1'b0;
  longint hold_limit = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reads_in_flight = 0;
      writes_in_flight = 0;
      shortened_ahead = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready)
        writes_in_flight++;
      if (m_axi_bvalid && m_axi_bready)
        writes_in_flight--;
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
        reads_in_flight--;
        if (shortened_ahead > 0)
          shortened_ahead--;
      end

      // the abort must be answered before the shortened burst completes
      if (shortened_armed && shortened_action == SHORTENED_WRITE_ERROR && !write_error_seen &&
          m_axi_bvalid && m_axi_bready && m_axi_bresp != OKAY) begin
        write_error_seen = 1'b1;
        memory_hold = 1'b0;
        if (shortened_ahead == 0)
          fail("write error answered after the shortened burst completed");
        else
          $display("write error answered in cycle %0d, %0d reads owed up to the shortened burst", core_cycle,
                   shortened_ahead);
      end
      if (memory_hold && core_cycle > hold_limit) begin
        memory_hold = 1'b0;
        fail("no write answered while the shortened burst was held");
      end

      if (m_axi_arvalid && m_axi_arready) begin
        reads_in_flight++;
        if (shortened_armed && !shortened_seen &&
            longint'(m_axi_araddr[31:3]) + longint'(m_axi_arlen) == file_last_beat) begin
          ending_bursts++;
          if (ending_bursts > 1 && m_axi_arlen < 8'd7 && writes_in_flight > 0) begin
            shortened_seen = 1'b1;
            shortened_ahead = reads_in_flight;
            $display("shortened burst at %h of %0d beats taken in cycle %0d, %0d reads and %0d writes in flight",
                     m_axi_araddr, int'(m_axi_arlen) + 1, core_cycle, reads_in_flight, writes_in_flight);
            if (shortened_action == SHORTENED_READ_ERROR) begin
              read_error_low = m_axi_araddr;
              read_error_high = 32'((file_last_beat + 1) << 3);
            end else if (shortened_action == SHORTENED_WRITE_ERROR) begin
              write_error_low = '0;
              write_error_high = '1;
              memory_hold = 1'b1;
              hold_limit = core_cycle + 2000;
            end
          end
        end
      end
    end
  end

  function automatic void arm_shortened(input int action);
    shortened_armed = 1'b1;
    shortened_action = action;
    shortened_seen = 1'b0;
    ending_bursts = 0;
    write_error_seen = 1'b0;
  endfunction

  function automatic void disarm_shortened();
    if (!shortened_seen)
      fail("no shortened burst at the end of the file while a block write was in flight");
    if (shortened_action == SHORTENED_WRITE_ERROR && !write_error_seen)
      fail("no write error answered after the shortened burst");
    shortened_armed = 1'b0;
    read_error_low = '0;
    read_error_high = '0;
    write_error_low = '0;
    write_error_high = '0;
  endfunction

  task automatic wait_shortened();
    longint limit;

    limit = core_cycle + command_bound();
    while (!shortened_seen) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        stop("no shortened burst at the end of the file while a block write was in flight");
    end
  endtask

  task automatic power_on();
    logic [31:0] status;

    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (12) @(posedge ctl_clk);
    #1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    @(posedge ctl_clk);
    reg_expect(REG_ID, ID_VALUE);
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_STATUS, status);
      if (status[1] === 1'b0)
        break;
    end
    if ((status & STATUS_FIELDS) !== 32'd0)
      fail($sformatf("STATUS %h after reset", status));
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h3);
    if (irq !== 1'b0)
      fail("irq high after reset");
  endtask

  // tests
  string case_list [$];

  task automatic run_cases(input bit figure = 1'b0);
    foreach (case_list[i])
      run_case(case_list[i], figure);
    case_list.delete();
  endtask

  task automatic test_stalls();
    memory_stall = 1'b1;
    lite_stall = 1'b1;
    if (!$test$plusargs("latency="))
      read_latency = 40;
    $display("stalls on every channel, read latency %0d", read_latency);
    case_list = '{"default_420"};
    run_cases();
    decode_window(0, 1);
    decode_window(mcu_rows - 1, 1);
    case_list = '{"eobrun_rows"};
    run_cases();
  endtask

  task automatic test_axi_errors();
    int latency;
    logic [31:0] middle;

    // a write error on each of the first Y blocks in turn, with every channel stalling, so that the
    // abort meets lane requests still waiting for their grant; no read may follow the end event
    load_case("dqt_redef");
    program_case();
    latency = read_latency;
    read_latency = 40;
    memory_stall = 1'b1;
    for (int i = 0; i < 10; i++) begin
      write_error_low = plane_base[0] + 32'(i * 64);
      write_error_high = write_error_low + 64;
      run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_WRERR);
    end
    write_error_low = '0;
    write_error_high = '0;
    memory_stall = 1'b0;
    read_latency = latency;

    load_case("odd_pad");
    program_case();
    middle = source_base + 32'((case_src_len / 2) & ~7);

    // read errors in the header, in an INDEX and in a DECODE
    read_error_low = source_base;
    read_error_high = source_base + 8;
    run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_RDERR);
    read_error_low = middle;
    read_error_high = middle + 64;
    run_command(CMD_INDEX, 0, mcu_rows, 0, ERR_RDERR);
    read_error_low = '0;
    read_error_high = '0;
    run_command(CMD_INDEX, 0, mcu_rows, 0, 0);
    read_error_low = middle;
    read_error_high = middle + 64;
    run_command(CMD_DECODE, 0, mcu_rows, -1, ERR_RDERR);
    read_error_low = '0;
    read_error_high = '0;

    // write error on one Y block
    write_error_low = plane_base[0] + 32'((plane_blocks[0] / 2) * 64);
    write_error_high = write_error_low + 64;
    run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_WRERR);
    write_error_low = '0;
    write_error_high = '0;

    fill_planes();
    run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
    compare_planes(1'b0, 0, 0);

    // errors in and beside a shortened burst at the end of the file
    load_case("last_beat7");
    program_case();
    arm_shortened(SHORTENED_READ_ERROR);
    run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_RDERR);
    disarm_shortened();
    arm_shortened(SHORTENED_WRITE_ERROR);
    run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_WRERR);
    disarm_shortened();
    fill_planes();
    run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
    compare_planes(1'b0, 0, 0);
  endtask

  // an event that lands in the cycle of an IRQ_STATUS clear keeps its bit
  task automatic clear_sweep();
    logic [31:0] status;
    logic [31:0] pending;
    bit kept;
    bit cleared;

    kept = 1'b0;
    cleared = 1'b0;
    for (int delay = 0; delay < 24; delay++) begin
      expect_command(CMD_DECODE, 0, 1, 0, ERR_NOINDEX, 1'b0);
      start(CMD_DECODE);
      repeat (delay) @(posedge ctl_clk);
      reg_write(REG_IRQ_STATUS, 32'h2);
      do
        reg_read(REG_STATUS, status);
      while (status[0] !== 1'b0);
      set_idle();
      events++;
      repeat (4) @(posedge ctl_clk);
      if (status[11:8] !== 4'(ERR_NOINDEX))
        fail($sformatf("STATUS %h after a DECODE with no INDEX", status));
      reg_read(REG_IRQ_STATUS, pending);
      if (pending[1] === 1'b1)
        kept = 1'b1;
      else if (irq_seen)
        cleared = 1'b1;
      else
        fail($sformatf("error event lost to the IRQ_STATUS clear %0d cycles after the START", delay));
      clear_interrupt();
    end
    if (!kept || !cleared)
      fail("the IRQ_STATUS clear never met the error event");
  endtask

  task automatic test_registers();
    logic [7:0] unmapped [6];
    logic [7:0] writable [7];
    logic [31:0] masks [7];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [1:0] response;
    bit completed;

    unmapped = '{8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hFC};
    writable = '{REG_SRC_ADDR, REG_SRC_LEN, REG_Y_BASE, REG_CB_BASE, REG_CR_BASE, REG_WINDOW, REG_IRQ_ENABLE};
    masks = '{32'hFFFF_FFF8, 32'h007F_FFFF, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'h01FF_01FF, 32'h0000_0003};

    // reset values and fields
    reg_expect(REG_CMD, 32'h0);
    foreach (writable[i]) begin
      reg_write(writable[i], 32'hFFFF_FFFF);
      reg_expect(writable[i], masks[i]);
      reg_write(writable[i], 32'hA5A5_A5A5, OKAY, 4'h0);
      reg_expect(writable[i], 32'hA5A5_A5A5 & masks[i]);
      reg_write(writable[i], 32'h0);
      reg_expect(writable[i], 32'h0);
    end

    // unmapped addresses
    foreach (writable[i])
      reg_write(writable[i], (32'h1357_9BDF + 32'(i) * 32'h0111_1111) & masks[i] & ~32'h2);
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, '1, SLVERR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    foreach (writable[i])
      reg_expect(writable[i], (32'h1357_9BDF + 32'(i) * 32'h0111_1111) & masks[i] & ~32'h2);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0, STATUS_FIELDS);

    // a CMD write with neither bit set starts nothing
    reg_write(REG_IRQ_ENABLE, 32'h3);
    irq_seen = 1'b0;
    reg_write(REG_CMD, 32'h0);
    reg_write(REG_CMD, 32'hFFFF_FFFC);
    repeat (100) @(posedge ctl_clk);
    reg_expect(REG_STATUS, 32'h0, STATUS_FIELDS);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h3);
    if (irq_seen)
      fail("interrupt after a CMD write with neither bit set");

    load_case("odd_pad");
    program_case();

    // DECODE alone without INDEX, with the interrupt masked
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_WINDOW, window_value(0, 1));
    expect_command(CMD_DECODE, 0, 1, 0, ERR_NOINDEX, 1'b0);
    start(CMD_DECODE);
    wait_end(1'b0);
    events++;
    reg_expect(REG_STATUS, 32'(ERR_NOINDEX) << 8, STATUS_FIELDS);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h3);
    if (irq_seen)
      fail("masked error event raised irq");

    // enable and clear
    reg_write(REG_IRQ_ENABLE, 32'h1);
    repeat (4) @(posedge ctl_clk);
    if (irq !== 1'b0)
      fail("irq high with only the DONE event enabled");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    repeat (4) @(posedge ctl_clk);
    if (irq !== 1'b1)
      fail("irq low with a pending ERROR event enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h3);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h3);
    repeat (4) @(posedge ctl_clk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS is cleared");
    event_expected = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h3);

    clear_sweep();

    // SRC_LEN out of range
    reg_write(REG_SRC_LEN, 32'd0);
    run_command(CMD_BOTH, 0, mcu_rows, 0, ERR_SIZE);
    reg_write(REG_SRC_LEN, 32'h0040_0001);
    run_command(CMD_BOTH, 0, mcu_rows, 0, ERR_SIZE);
    reg_write(REG_SRC_LEN, case_src_len);

    // INDEX alone, then windows that the image does not hold
    run_command(CMD_INDEX, 0, mcu_rows, 0, 0);
    run_command(CMD_DECODE, 0, 0, 0, ERR_WINDOW);
    run_command(CMD_INDEX, 0, mcu_rows, 0, 0);
    run_command(CMD_DECODE, mcu_rows - 1, 2, 0, ERR_WINDOW);
    run_command(CMD_INDEX, 0, mcu_rows, 0, 0);

    // START while BUSY, and parameters written while BUSY
    fill_planes();
    reg_write(REG_WINDOW, window_value(0, mcu_rows));
    expect_command(CMD_DECODE, 0, mcu_rows, image_blocks, 0, 1'b1);
    start(CMD_DECODE);
    start(CMD_BOTH, SLVERR);
    start(CMD_DECODE, SLVERR);
    pattern = 32'h5000_0000;
    reg_write(REG_SRC_ADDR, pattern + 32'h8);
    reg_write(REG_SRC_LEN, 32'h0000_0100);
    reg_write(REG_Y_BASE, pattern + 32'h1000);
    reg_write(REG_CB_BASE, pattern + 32'h2000);
    reg_write(REG_CR_BASE, pattern + 32'h3000);
    reg_write(REG_WINDOW, window_value(1, 1));
    post_read(REG_ID);
    post_write(REG_IRQ_ENABLE, 32'h3);
    take_read(data, response, completed);
    if (data !== ID_VALUE || response !== OKAY || !completed)
      fail($sformatf("ID read beside a write answered %b with %h", response, data));
    take_write(response, completed);
    if (response !== OKAY || !completed)
      fail($sformatf("IRQ_ENABLE write beside a read answered %b", response));
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail("command ended before the parameter writes, the test does not hold");
    wait_end(1'b1);
    check_end();
    compare_planes(1'b0, 0, 0);
    reg_expect(REG_SRC_ADDR, pattern + 32'h8);
    reg_expect(REG_SRC_LEN, 32'h0000_0100);
    reg_expect(REG_Y_BASE, pattern + 32'h1000);
    reg_expect(REG_CB_BASE, pattern + 32'h2000);
    reg_expect(REG_CR_BASE, pattern + 32'h3000);
    reg_expect(REG_WINDOW, window_value(1, 1));

    // a DECODE alone keeps INDEXED
    program_case();
    fill_planes();
    run_command(CMD_DECODE, 1, mcu_rows - 1, (mcu_rows - 1) * row_blocks, 0);
    compare_planes(1'b1, 1, mcu_rows - 1);
  endtask

  // core reset alone: a register access and a START in the first ctl cycle after it
  task automatic core_reset(input logic [1:0] command_after);
    logic [31:0] status;
    logic [31:0] status_after;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    int expected_error;
    longint reset_cycle;

    @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    reset_cycle = core_cycle;
    event_expected = 1'b0;
    indexed = 1'b0;
    events = 0;
    repeat (12) @(posedge core_clk);
    set_idle();

    // accesses during the reset
    @(posedge ctl_clk);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("STATUS %h during a core reset", status));
    start(CMD_BOTH, SLVERR);
    reg_write(REG_WINDOW, window_value(0, mcu_rows));
    fill_planes();
    while (core_cycle < reset_cycle + 64)
      @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    expected_error = command_after == CMD_DECODE ? ERR_NOINDEX : 0;
    expect_command(command_after, 0, mcu_rows, image_blocks, expected_error, 1'b1);
    engine_idle = 1'b0;
    event_expected = 1'b1;
    @(posedge ctl_clk);
    post_read(REG_STATUS);
    post_write(REG_CMD, 32'(command_after));
    take_read(status_after, read_response, read_completed);
    take_write(response, completed);
    if (read_response !== OKAY || status_after[2] !== 1'b0)
      fail($sformatf("STATUS %h answered %b in the first cycle after a core reset", status_after, read_response));

    if (response === SLVERR) begin
      $display("START in the first cycle after the core reset refused, STATUS %h", status_after);
      set_idle();
      event_expected = 1'b0;
      for (int i = 0; i < 50; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1:0] === 2'b00)
          break;
      end
      if (status[1:0] !== 2'b00)
        fail($sformatf("STATUS %h long after a core reset", status));
      repeat (20) @(posedge ctl_clk);
      run_command(command_after, 0, mcu_rows, image_blocks, expected_error);
    end else if (response === OKAY) begin
      $display("START in the first cycle after the core reset taken, STATUS %h", status_after);
      starts++;
      wait_end(1'b1);
      check_end();
    end else begin
      stop($sformatf("START after a core reset answered %b", response));
    end

    if (expected_error == 0)
      compare_planes(1'b0, 0, 0);
  endtask

  task automatic core_reset_round(input bit odd);
    prepare_decode(odd);
    fill_planes();
    reg_write(REG_WINDOW, window_value(0, mcu_rows));
    expect_command(CMD_DECODE, 0, mcu_rows, image_blocks, 0, 1'b1);
    start(CMD_DECODE);
    wait_blocks(image_blocks / 3);
    wait_traffic();
    core_reset(odd ? CMD_BOTH : CMD_DECODE);
    if (!odd) begin
      fill_planes();
      run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
      compare_planes(1'b0, 0, 0);
    end

    // the same while idle, with the other parity of STARTs and so the other parity of events
    set_start_parity(!odd);
    $display("idle core reset after %0d STARTs and %0d events", starts, events);
    core_reset(CMD_BOTH);
  endtask

  task automatic test_core_reset();
    load_case("workload");
    program_case();
    core_reset_round(1'b1);
    core_reset_round(1'b0);

    // core reset while a shortened burst at the end of the file is outstanding
    load_case("last_beat7");
    program_case();
    fill_planes();
    reg_write(REG_WINDOW, window_value(0, mcu_rows));
    expect_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0, 1'b1);
    arm_shortened(SHORTENED_ONLY);
    start(CMD_BOTH);
    wait_shortened();
    disarm_shortened();
    if (shortened_ahead == 0)
      fail("shortened burst completed before the core reset");
    core_reset(CMD_BOTH);
  endtask

  // ctl reset alone, with a write response and a read response held by the manager
  task automatic ctl_reset(input bit hold_transfers);
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    int cycles;

    if (hold_transfers) begin
      post_write(REG_WINDOW, window_value(0, 1), 4'hF, 1'b1);
      post_read(REG_ID, 1'b1);
      for (cycles = 0; cycles < 40 && !(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1); cycles++)
        @(posedge ctl_clk);
      if (s_axil_bvalid !== 1'b1)
        fail("no write response to hold before the ctl reset");
      $display("ctl reset with BVALID %b and RVALID %b held", s_axil_bvalid, s_axil_rvalid);
    end

    @(posedge ctl_clk);
    #1 ctl_rst_n = 1'b0;
    starts = 0;
    indexed = 1'b0;
    event_expected = 1'b0;
    if (hold_transfers) begin
      take_write(response, completed);
      take_read(status, read_response, read_completed);
      if (completed || read_completed)
        fail("held transfer completed across the ctl reset");
    end

    // the command under way runs to its end while ctl is held in reset
    if (!engine_idle) begin
      wait_blocks(command_expected_blocks);
      while (reads_outstanding != 0 || writes_outstanding != 0)
        @(posedge core_clk);
      set_idle();
    end
    repeat (100) @(posedge core_clk);
    @(posedge ctl_clk);
    #1 ctl_rst_n = 1'b1;

    // registers are back at their reset values, so this START must end in an error
    expect_command(CMD_BOTH, 0, 1, 0, -1, 1'b0);
    command_no_writes = 1'b1;
    engine_idle = 1'b0;
    event_expected = 1'b1;
    @(posedge ctl_clk);
    post_read(REG_STATUS);
    post_write(REG_CMD, 32'(CMD_BOTH));
    take_read(status, read_response, read_completed);
    take_write(response, completed);
    // INDEXED follows the core, which a ctl reset leaves alone
    if (read_response !== OKAY || status[1] !== 1'b0 || status[11:8] !== 4'd0)
      fail($sformatf("STATUS %h answered %b in the first cycle after a ctl reset", status, read_response));
    if (response !== OKAY)
      fail($sformatf("START in the first cycle after a ctl reset answered %b", response));
    starts++;
    wait_end(1'b0);
    events++;
    reg_read(REG_STATUS, status);
    if (status[11:8] === 4'd0 || status[2:0] !== 3'b000)
      fail($sformatf("STATUS %h after a START with registers at reset", status));
    reg_read(REG_IRQ_STATUS, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("IRQ_STATUS %h after a START with registers at reset", status));
    clear_interrupt();
  endtask

  task automatic ctl_reset_round(input bit odd);
    program_case();
    prepare_decode(odd);
    fill_planes();
    reg_write(REG_WINDOW, window_value(0, mcu_rows));
    expect_command(CMD_DECODE, 0, mcu_rows, image_blocks, 0, 1'b1);
    start(CMD_DECODE);
    $display("ctl reset during a DECODE after %0d STARTs", starts);
    wait_blocks(image_blocks / 3);
    ctl_reset(1'b1);
    compare_planes(1'b0, 0, 0);

    // a fresh command
    program_case();
    fill_planes();
    run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
    compare_planes(1'b0, 0, 0);

    // the same while idle
    set_start_parity(!odd);
    $display("idle ctl reset after %0d STARTs", starts);
    ctl_reset(1'b0);
  endtask

  task automatic test_ctl_reset();
    load_case("workload");
    ctl_reset_round(1'b1);
    ctl_reset_round(1'b0);
    program_case();
    fill_planes();
    run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
    compare_planes(1'b0, 0, 0);
  endtask

  initial begin
    string name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("latency=%d", read_latency));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (read_latency < 1 || read_latency > 40)
      stop($sformatf("read latency %0d", read_latency));
    if ($value$plusargs("case=%s", name))
      test_name = "";
    $display("test %s, core_clk %0.2f ns, read latency %0d, seed %0d", test_name, period_ns, read_latency, seed);

    power_on();
    case (test_name)
      "workload":   case_list = '{"workload"};
      "sampling":   case_list = '{"default_444", "default_420"};
      "scans":      case_list = '{"scans16", "refine93", "huff176", "dqt_redef", "dc_walk", "refine_al", "last_beat5"};
      "geometry":   case_list = '{"narrow48", "odd_pad", "eobrun_rows", "last_beat1", "last_beat2", "last_beat3",
                                  "last_beat4", "cut_passes"};
      "wide":       case_list = '{"wide1024"};
      "window":     case_list = '{"window", "stuffed_ckpt", "stuffed_far", "last_beat6", "cut_middle", "cut_last",
                                  "cut_stuffed"};
      "corrupt":    case_list = '{"corrupt_noindex", "corrupt_soi", "corrupt_baseline", "corrupt_dri", "corrupt_scans",
                                  "corrupt_huff", "corrupt_trunc", "corrupt_window", "corrupt_size", "odd_pad"};
      "stalls":     test_stalls();
      "axi_errors": test_axi_errors();
      "registers":  test_registers();
      "core_reset": test_core_reset();
      "ctl_reset":  test_ctl_reset();
      "": begin
        if (name == "")
          stop("no +test or +case given");
        case_list = '{name};
      end
      default: begin
        if (!file_exists({cases_dir, "/", test_name, "/params.hex"}))
          stop($sformatf("unknown test %s", test_name));
        case_list = '{test_name};
      end
    endcase
    run_cases(test_name == "workload");

    // the first and the last row alone are decoded in the stalls run
    if (test_name == "sampling") begin
      decode_window(1, mcu_rows - 2);
      decode_window(mcu_rows / 2, mcu_rows - mcu_rows / 2);
    end

    // a file that ends on a 4 KB boundary, and one whose last beat is the first of a page
    if (test_name == "geometry") begin
      run_case("last_beat8", 1'b0, 32'h1001_0000);
      run_case("last_beat8", 1'b0, 32'h1001_0008);
    end

    // rows of later passes restarted mid-byte inside EOB runs
    if (test_name == "geometry")
      run_case_latency("ckpt_midbyte", 4);

    repeat (20) @(posedge ctl_clk);
    if (errors() != 0)
      stop("checks failed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
