module tb_pjd_ctl;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  always #4 core_clk = !core_clk;

  initial begin
    #4 ctl_clk = 1'b1;
    forever #8 ctl_clk = !ctl_clk;
  end

  // resets
  logic core_raw_n = 1'b0;
  logic ctl_raw_n = 1'b0;
  logic core_rst_n;
  logic ctl_rst_n;
  logic core_resetting_n;
  logic ctl_resetting_n;

  pjd_rst_sync core_sync (
    .clk(core_clk),
    .rst_in_n(core_raw_n),
    .test_mode(1'b0),
    .rst_n(core_rst_n),
    .resetting_n(core_resetting_n)
  );

  pjd_rst_sync ctl_sync (
    .clk(ctl_clk),
    .rst_in_n(ctl_raw_n),
    .test_mode(1'b0),
    .rst_n(ctl_rst_n),
    .resetting_n(ctl_resetting_n)
  );

  // slave
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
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

  logic        start;
  logic [1:0]  cmd;
  logic [28:0] src_addr;
  logic [22:0] src_len;
  logic [25:0] base_y;
  logic [25:0] base_cb;
  logic [25:0] base_cr;
  logic [8:0]  win_first;
  logic [8:0]  win_count;
  logic        busy;
  logic        core_reset;
  logic        indexed;
  logic [3:0]  error;
  logic [31:0] info;
  logic        done_event;
  logic        error_event;

  logic        core_start;
  logic [1:0]  core_cmd;
  logic [28:0] core_src_addr;
  logic [22:0] core_src_len;
  logic [25:0] core_base_y;
  logic [25:0] core_base_cb;
  logic [25:0] core_base_cr;
  logic [8:0]  core_win_first;
  logic [8:0]  core_win_count;
  logic        core_busy;
  logic        core_end;
  logic [3:0]  core_end_error;
  logic        core_indexed;
  logic [31:0] core_info;

  pjd_regs regs (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .*
  );

  pjd_ctl_bridge bridge (.*);

  // engine stand-in
  int          starts = 0;
  int          ends = 0;
  int          run_cycles = 200;
  logic [3:0]  run_error = 4'd0;
  int          left;
  logic [3:0]  code_q;
  logic        index_q;
  logic [28:0] seen_src_addr;
  logic [22:0] seen_src_len;
  logic [8:0]  seen_win_count;
  int          errors = 0;

  assign core_info = 32'h8A345678;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_end <= 1'b0;
      core_end_error <= 4'd0;
      core_indexed <= 1'b0;
      left = 0;
    end else begin
      core_end <= 1'b0;
      if (core_start) begin
        starts++;
        if (core_busy) begin
          $error("start while the engine is busy");
          errors++;
        end
        core_busy <= 1'b1;
        left = run_cycles;
        code_q = run_error;
        index_q = core_cmd[0];
        seen_src_addr = core_src_addr;
        seen_src_len = core_src_len;
        seen_win_count = core_win_count;
        if (core_cmd[0]) begin
          core_indexed <= 1'b0;
        end
      end else if (core_busy) begin
        if (left == 0) begin
          ends++;
          core_busy <= 1'b0;
          core_end <= 1'b1;
          core_end_error <= code_q;
          if (code_q != 4'd0) begin
            core_indexed <= 1'b0;
          end else if (index_q) begin
            core_indexed <= 1'b1;
          end
        end else begin
          left--;
        end
      end
    end
  end

  // axi4-lite manager
  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] resp);
    int order;
    order = $urandom_range(0, 2);
    fork
      begin
        if (order == 1) repeat ($urandom_range(1, 3)) @(posedge ctl_clk);
        s_axil_awaddr <= address;
        s_axil_awvalid <= 1'b1;
        do @(posedge ctl_clk); while (!s_axil_awready);
        s_axil_awvalid <= 1'b0;
      end
      begin
        if (order == 0) repeat ($urandom_range(1, 3)) @(posedge ctl_clk);
        s_axil_wdata <= data;
        s_axil_wvalid <= 1'b1;
        do @(posedge ctl_clk); while (!s_axil_wready);
        s_axil_wvalid <= 1'b0;
      end
      begin
        repeat ($urandom_range(0, 4)) @(posedge ctl_clk);
        s_axil_bready <= 1'b1;
        do @(posedge ctl_clk); while (!s_axil_bvalid);
        resp = s_axil_bresp;
        s_axil_bready <= 1'b0;
      end
    join
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
    fork
      begin
        s_axil_araddr <= address;
        s_axil_arvalid <= 1'b1;
        do @(posedge ctl_clk); while (!s_axil_arready);
        s_axil_arvalid <= 1'b0;
      end
      begin
        repeat ($urandom_range(0, 3)) @(posedge ctl_clk);
        s_axil_rready <= 1'b1;
        do @(posedge ctl_clk); while (!s_axil_rvalid);
        data = s_axil_rdata;
        resp = s_axil_rresp;
        s_axil_rready <= 1'b0;
      end
    join
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] resp_want,
                             input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    read(address, data, resp);
    if (data !== value || resp !== resp_want) begin
      $error("%s: read %02h gave %h/%0d, expected %h/%0d", what, address, data, resp, value, resp_want);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [1:0] resp_want,
                              input string what);
    logic [1:0] resp;
    write(address, value, resp);
    if (resp !== resp_want) begin
      $error("%s: write %02h gave %0d, expected %0d", what, address, resp, resp_want);
      errors++;
    end
  endtask

  task automatic status(output logic [31:0] value);
    logic [1:0] resp;
    read(8'h08, value, resp);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    for (int t = 0; t < 200; t++) begin
      status(value);
      if (!value[0]) begin
        return;
      end
      repeat (20) @(posedge ctl_clk);
    end
    $error("%s: still busy", what);
    errors++;
  endtask

  task automatic wait_core_up(input string what);
    logic [31:0] value;
    for (int t = 0; t < 100; t++) begin
      status(value);
      if (!value[1]) begin
        return;
      end
    end
    $error("%s: core reset never clears", what);
    errors++;
  endtask

  task automatic pulse_core_reset(input int length);
    core_raw_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    core_raw_n <= 1'b1;
  endtask

  task automatic pulse_ctl_reset(input int length);
    ctl_raw_n <= 1'b0;
    repeat (length) @(posedge ctl_clk);
    ctl_raw_n <= 1'b1;
  endtask

  // white-box checks
  int coincide = 0;
  logic done_event_seen;
  logic clear_seen;

  always @(posedge ctl_clk) begin
    if (irq !== |(regs.irq_status_q & regs.irq_enable_q)) begin
      $error("irq %b with status %b and enable %b", irq, regs.irq_status_q, regs.irq_enable_q);
      errors++;
    end
    done_event_seen <= done_event;
    clear_seen <= regs.irq_write && regs.write_reg == 6'h03 && regs.w_data_q[0];
    if (done_event_seen && clear_seen) begin
      coincide++;
      if (!regs.irq_status_q[0]) begin
        $error("clear in the cycle of the event lost the event");
        errors++;
      end
    end
  end

  // events seen by the registers
  int done_events = 0;
  int error_events = 0;

  always @(posedge ctl_clk) begin
    if (ctl_rst_n && done_event) done_events++;
    if (ctl_rst_n && error_event) error_events++;
  end

  task automatic command(input logic [1:0] bits, input int cycles, input logic [3:0] code, input string what);
    logic [31:0] value;
    int first_starts;
    first_starts = starts;
    run_cycles = cycles;
    run_error = code;
    expect_write(8'h04, {30'd0, bits}, 2'b00, what);
    status(value);
    if (!value[0]) begin
      $error("%s: not busy after the start", what);
      errors++;
    end
    wait_idle(what);
    if (starts != first_starts + 1) begin
      $error("%s: %0d starts at the core", what, starts - first_starts);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  resp;
    int          events;
    int          base_starts;

    repeat (3) @(posedge ctl_clk);
    core_raw_n <= 1'b1;
    ctl_raw_n <= 1'b1;
    repeat (6) @(posedge ctl_clk);

    // reset values and the register map
    expect_read(8'h00, 32'h504A4401, 2'b00, "id");
    wait_core_up("first");
    expect_read(8'h08, 32'h0, 2'b00, "status");
    for (int a = 8'h0C; a <= 8'h28; a += 4) begin
      expect_read(8'(a), 32'h0, 2'b00, "reset value");
    end
    expect_read(8'h2C, 32'h8A345678, 2'b00, "info");
    expect_read(8'h04, 32'h0, 2'b00, "cmd reads 0");
    expect_read(8'h30, 32'h0, 2'b10, "unknown");
    expect_read(8'hFC, 32'h0, 2'b10, "unknown");
    expect_read(8'h15, 32'h0, 2'b10, "unaligned");
    expect_write(8'h30, 32'hFFFFFFFF, 2'b10, "unknown write");
    expect_write(8'h16, 32'hFFFFFFFF, 2'b10, "unaligned write");
    expect_read(8'h14, 32'h0, 2'b00, "unaligned write ignored");
    expect_write(8'h14, 32'hFFFFFFFF, 2'b00, "src_addr");
    expect_write(8'h18, 32'hFFFFFFFF, 2'b00, "src_len");
    expect_write(8'h1C, 32'hFFFFFFFF, 2'b00, "y base");
    expect_write(8'h20, 32'hFFFFFFFF, 2'b00, "cb base");
    expect_write(8'h24, 32'hFFFFFFFF, 2'b00, "cr base");
    expect_write(8'h28, 32'hFFFFFFFF, 2'b00, "window");
    expect_write(8'h10, 32'hFFFFFFFF, 2'b00, "irq enable");
    expect_read(8'h14, 32'hFFFFFFF8, 2'b00, "src_addr mask");
    expect_read(8'h18, 32'h007FFFFF, 2'b00, "src_len mask");
    expect_read(8'h1C, 32'hFFFFFFC0, 2'b00, "y base mask");
    expect_read(8'h20, 32'hFFFFFFC0, 2'b00, "cb base mask");
    expect_read(8'h24, 32'hFFFFFFC0, 2'b00, "cr base mask");
    expect_read(8'h28, 32'h01FF01FF, 2'b00, "window mask");
    expect_read(8'h10, 32'h3, 2'b00, "irq enable mask");
    expect_write(8'h00, 32'h0, 2'b00, "id write ignored");
    expect_read(8'h00, 32'h504A4401, 2'b00, "id kept");
    expect_write(8'h04, 32'h0, 2'b00, "cmd without bits");
    if (starts != 0) begin
      $error("cmd without bits started");
      errors++;
    end

    // index, then decode
    expect_write(8'h14, 32'h12345678, 2'b00, "src_addr");
    expect_write(8'h18, 32'h00001234, 2'b00, "src_len");
    expect_write(8'h28, 32'h00050003, 2'b00, "window");
    command(2'b01, 300, 4'd0, "index");
    expect_read(8'h08, 32'h4, 2'b00, "indexed");
    expect_read(8'h0C, 32'h1, 2'b00, "done bit");
    if (!irq) begin
      $error("no irq after done");
      errors++;
    end
    if (seen_src_addr != 29'h12345678 >> 3 || seen_src_len != 23'h1234 || seen_win_count != 9'd5) begin
      $error("parameters at the core %h %h %h", seen_src_addr, seen_src_len, seen_win_count);
      errors++;
    end
    expect_write(8'h0C, 32'h1, 2'b00, "clear done");
    expect_read(8'h0C, 32'h0, 2'b00, "done cleared");
    if (irq) begin
      $error("irq after the clear");
      errors++;
    end

    // start while busy, parameters written while busy
    run_cycles = 400;
    run_error = 4'd0;
    expect_write(8'h04, 32'h2, 2'b00, "decode");
    expect_write(8'h04, 32'h1, 2'b10, "start while busy");
    expect_write(8'h18, 32'h00000777, 2'b00, "src_len while busy");
    expect_read(8'h18, 32'h00000777, 2'b00, "src_len changed");
    wait_idle("decode");
    if (seen_src_len != 23'h1234 || starts != 2) begin
      $error("busy command disturbed: src_len %h, %0d starts", seen_src_len, starts);
      errors++;
    end
    expect_read(8'h08, 32'h4, 2'b00, "still indexed after decode");

    // an error ends the command
    command(2'b11, 150, 4'd7, "error");
    expect_read(8'h08, 32'h700, 2'b00, "error code");
    expect_read(8'h0C, 32'h3, 2'b00, "both bits");
    expect_write(8'h0C, 32'h2, 2'b00, "clear error bit");
    expect_read(8'h0C, 32'h1, 2'b00, "error bit cleared");
    command(2'b01, 100, 4'd0, "index again");
    expect_read(8'h08, 32'h4, 2'b00, "error cleared by start");

    // clears landing on the event
    expect_write(8'h10, 32'h1, 2'b00, "done only");
    for (int offset = 0; offset < 320 && coincide < 3; offset++) begin
      run_cycles = offset % 32;
      run_error = 4'd0;
      expect_write(8'h04, 32'h2, 2'b00, "decode for the clear");
      expect_write(8'h0C, 32'h1, 2'b00, "clear near the event");
      wait_idle("clear near the event");
    end
    if (coincide == 0) begin
      $error("no clear met an event");
      errors++;
    end

    // core reset alone, during a command
    expect_write(8'h0C, 32'h3, 2'b00, "clear all");
    events = done_events + error_events;
    base_starts = starts;
    run_cycles = 300;
    expect_write(8'h04, 32'h1, 2'b00, "index before core reset");
    repeat (20) @(posedge ctl_clk);
    fork
      pulse_core_reset(40);
    join_none
    repeat (3) @(posedge ctl_clk);
    expect_read(8'h08, 32'h2, 2'b00, "core reset shows");
    expect_write(8'h04, 32'h1, 2'b10, "start during core reset");
    wait_core_up("core reset");
    expect_read(8'h08, 32'h0, 2'b00, "after core reset");
    repeat (400) @(posedge ctl_clk);
    if (done_events + error_events != events || starts != base_starts + 1) begin
      $error("core reset: %0d events, %0d starts", done_events + error_events - events, starts);
      errors++;
    end

    // core reset alone right after one start, never replayed
    base_starts = starts;
    for (int gap = 0; gap < 6; gap++) begin
      run_cycles = 50;
      expect_write(8'h04, 32'h1, 2'b00, "start before core reset");
      repeat (gap) @(posedge core_clk);
      pulse_core_reset(10);
      wait_core_up("core reset after start");
      repeat (100) @(posedge ctl_clk);
      expect_read(8'h08, 32'h0, 2'b00, "idle after core reset");
    end
    if (starts > base_starts + 6) begin
      $error("core reset replayed a start");
      errors++;
    end
    command(2'b01, 60, 4'd0, "start after core resets");

    // access in the first cycle after the core comes back
    fork
      pulse_core_reset(9);
    join_none
    repeat (2) @(posedge ctl_clk);
    do begin
      status(value);
    end while (value[1]);
    base_starts = starts;
    run_cycles = 40;
    expect_write(8'h04, 32'h1, 2'b00, "start right after core reset");
    wait_idle("start right after core reset");
    if (starts != base_starts + 1) begin
      $error("start right after core reset: %0d starts", starts - base_starts);
      errors++;
    end

    // ctl reset alone, odd and even numbers of starts
    for (int count = 1; count <= 4; count++) begin
      expect_write(8'h0C, 32'h3, 2'b00, "clear");
      for (int k = 1; k < count; k++) begin
        command(2'b01, 30, 4'd0, "start before ctl reset");
      end
      expect_write(8'h0C, 32'h3, 2'b00, "clear");
      base_starts = starts;
      events = done_events + error_events;
      run_cycles = 300;
      expect_write(8'h04, 32'h1, 2'b00, "start before ctl reset");
      repeat (10) @(posedge ctl_clk);
      pulse_ctl_reset(8 + count);
      @(posedge ctl_clk);
      while (!ctl_rst_n) @(posedge ctl_clk);
      // first access right after the reset
      expect_read(8'h0C, 32'h0, 2'b00, "irq status after ctl reset");
      expect_read(8'h18, 32'h0, 2'b00, "src_len after ctl reset");
      status(value);
      if (value[0] !== 1'b1) begin
        $error("ctl reset: running command not shown busy");
        errors++;
      end
      wait_idle("ctl reset");
      repeat (50) @(posedge ctl_clk);
      expect_read(8'h0C, 32'h0, 2'b00, "no event after ctl reset");
      if (starts != base_starts + 1 || done_events + error_events != events) begin
        $error("ctl reset after %0d starts: %0d new starts, %0d events", count, starts - base_starts,
               done_events + error_events - events);
        errors++;
      end
      if (irq) begin
        $error("irq after ctl reset");
        errors++;
      end
      command(2'b01, 30, 4'd0, "start after ctl reset");
    end

    // ctl reset while idle after odd and even counts
    for (int count = 1; count <= 3; count++) begin
      pulse_ctl_reset(8);
      @(posedge ctl_clk);
      while (!ctl_rst_n) @(posedge ctl_clk);
      for (int k = 0; k < count; k++) begin
        command(2'b01, 20, 4'd0, "start before idle ctl reset");
      end
      base_starts = starts;
      pulse_ctl_reset(8);
      @(posedge ctl_clk);
      while (!ctl_rst_n) @(posedge ctl_clk);
      expect_read(8'h08, 32'h4, 2'b00, "status after idle ctl reset");
      repeat (50) @(posedge ctl_clk);
      if (starts != base_starts) begin
        $error("ctl reset created a start after %0d starts", count);
        errors++;
      end
    end

    // both resets together
    run_cycles = 300;
    expect_write(8'h04, 32'h1, 2'b00, "start before both resets");
    base_starts = starts;
    fork
      pulse_core_reset(16);
      pulse_ctl_reset(8);
    join
    @(posedge ctl_clk);
    while (!ctl_rst_n) @(posedge ctl_clk);
    wait_core_up("both resets");
    expect_read(8'h08, 32'h0, 2'b00, "status after both resets");
    repeat (50) @(posedge ctl_clk);
    if (starts != base_starts) begin
      $error("both resets created a start");
      errors++;
    end
    command(2'b01, 30, 4'd0, "start after both resets");

    $display("starts %0d, ends %0d, done events %0d, error events %0d, clears on an event %0d",
             starts, ends, done_events, error_events, coincide);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time out");
  end

endmodule
