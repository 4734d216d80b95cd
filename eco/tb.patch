--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,7 @@
 ``tb.mk``                   make targets
 ==========================  ==========================================================
 
-``pjd_tb.sv`` includes the other modules by their path from the project root, so only it is listed as a bench file.
+``pjd_tb.sv`` includes the other modules by file name, so only it is listed as a bench file. The simulator finds them beside ``pjd_tb.sv``, and Verilator through the bench's include folder in ``eco/design.json``.
 
 Running
 =======
@@ -33,6 +33,8 @@
 ``make bench-judge-test``    shows that the log judge refuses failed, cut and erroring logs
 ===========================  ================================================================
 
+The release 1.1 bench is the copy in ``build/eco/src/tb`` that ``make eco-src`` writes. ``make bench`` runs it in the simulator when ``BENCH_FILES`` names ``build/eco/src/tb/pjd_tb.sv`` and ``BENCH_RTL`` the patched RTL in ``build/eco/src/rtl``, and sign-off runs it in Verilator from ``eco/design.json``. The other targets build the release 1.0 bench only.
+
 Both simulators read the RTL files that ``design.json`` lists. The SRAM macros are simulated with the kit's behavioural models. The kit's model of the clock gate cell is built on a primitive that Verilator does not accept, so ``tb.mk`` writes a plain latch model of ``sg13g2_slgcp_1`` into ``build/tb/models``.
 
 A run passes when its last line is ``BENCH PASS`` and no line reports ``BENCH FAIL``, an ``$error``, a failed assertion or a simulator error. A failed check prints ``BENCH ERROR`` with the time and the run goes on. The run ends with ``BENCH FAIL`` and ``$fatal`` if any check failed by its last step, and stops early after 20 errors, when a register access gets no response within 400 ctl cycles, when a command outlives its bound (20,000 core cycles plus 200 a block for every four scans, three times that with stalls) or when the watchdog reaches 1,500,000 core cycles.
@@ -60,19 +62,23 @@
 ``test=workload``      workload                                          four scans in one pass, 32 symbols a block, read latency 40 as design.json gives it, no stalls; prints ``FIGURE block_cycles`` and fails above the case's bound
 ``test=sampling``      default_444, default_420                          libjpeg's ten-scan script in two passes, both samplings, then two DECODE windows of default_420 (the rows between the first and the last, the lower half)
 ``test=scans``         scans16, refine93, huff176, dqt_redef,            16 scans, the 93-bit refinement step, a 176-value AC table, a redefined DQT slot,
-                       dc_walk, refine_al                                interleaved DC scans in lanes 2 and 3 (Cb and Cr with tables of their own, all three),
-                                                                         AC refinements whose Al repeats a bit, skips one or reaches 6
-``test=geometry``      narrow48, odd_pad, eobrun_rows                    an image narrower than the chain with COM, APP1 and DRI 0, padding blocks, EOB runs across rows
+                       dc_walk, refine_al, last_beat5                    interleaved DC scans in lanes 2 and 3 (Cb and Cr with tables of their own, all three),
+                                                                         AC refinements whose Al repeats a bit, skips one or reaches 6, eight scans in two passes
+                                                                         read up to the end of the file
+``test=geometry``      narrow48, odd_pad, eobrun_rows, last_beat1,       an image narrower than the chain with COM, APP1 and DRI 0, padding blocks, EOB runs across rows,
+                       last_beat2, last_beat3, last_beat4, last_beat8    files whose last beat holds 1 to 4 bytes, a file that ends on a 4 KB boundary and one whose
+                                                                         last beat opens a page
 ``test=wide``          wide1024                                          the widest image
-``test=window``        window, stuffed_ckpt, stuffed_far                 INDEX, then DECODE of a window, with a checkpoint on a stuffed byte and one taken inside an
-                                                                         EOB run while a stuffed byte fills the bit window's last byte
+``test=window``        window, stuffed_ckpt, stuffed_far, last_beat6     INDEX, then DECODE of a window, with a checkpoint on a stuffed byte and one taken inside an
+                                                                         EOB run while a stuffed byte fills the bit window's last byte, and a window that ends on
+                                                                         the last MCU row
 ``test=corrupt``       corrupt_noindex, corrupt_soi, corrupt_baseline,   error codes NOINDEX, NO_SOI, FRAME, RESTART, SCANS, HUFF and TRUNC, a window decode of a clean
                        corrupt_dri, corrupt_scans, corrupt_huff,         stream, then a clean decode
                        corrupt_trunc, corrupt_window, odd_pad
 ``test=stalls``        default_420, eobrun_rows                          random stalls on AR, R, AW, W and B and in the register manager, read latency 40, DECODE windows of the first and the last row of default_420
-``test=axi_errors``    dqt_redef, odd_pad                                WRERR on each of the first ten Y blocks of dqt_redef in turn, with stalls on every channel at read latency 40, then RDERR in the header, in an INDEX and in a DECODE, WRERR on one block and a clean decode of odd_pad
+``test=axi_errors``    dqt_redef, odd_pad, last_beat7                    WRERR on each of the first ten Y blocks of dqt_redef in turn, with stalls on every channel at read latency 40, then RDERR in the header, in an INDEX and in a DECODE, WRERR on one block and a clean decode of odd_pad, then RDERR in a shortened burst and WRERR while one is outstanding (below)
 ``test=registers``     odd_pad                                           register rules (below)
-``test=core_reset``    workload                                          ``core_rst_n`` alone during a DECODE and while idle (below)
+``test=core_reset``    workload, last_beat7                              ``core_rst_n`` alone during a DECODE, while idle and while a shortened burst is outstanding (below)
 ``test=ctl_reset``     workload                                          ``ctl_rst_n`` alone during a DECODE and while idle (below)
 =====================  ================================================  ============================================================
 
@@ -81,7 +87,11 @@
 
 Each case folder holds ``jpeg.hex``, ``params.hex`` and ``expect.hex``, written by ``tests/cases/gen_cases.py``. The bench reads the 20 words of ``params.hex``: the command, SRC_LEN, the window, the expected error, the geometry, the number of scans, the blocks that the last command writes, an optional second command with its window, and the bound of cycles a block (0 for none). ``expect.hex`` holds the Y, Cb and Cr planes after the last command, with ``0xDEADBEEFDEADBEEF`` in every block that it leaves unwritten. The bench stops if a file is missing or shorter than ``params.hex`` implies. The first command of a two-command case must end without error, and the expected error belongs to the last command.
 
-The file is placed at ``0x1000_0FE8``, so that the reader's bursts meet a 4 KB boundary after three beats. The Y plane starts at ``0x4000_0000``, the Cb plane a little more than 8 KB past the end of the Y plane, and the Cr plane at ``0x3800_0FC0``. Before the commands of a case, and before each DECODE that the bench adds, every plane word is filled with ``0xDEADBEEFDEADBEEF``.
+The file is placed at ``0x1000_0FE8``, so that the reader's bursts meet a 4 KB boundary after three beats. The geometry run places last_beat8 elsewhere, once so that its last byte is at ``0x1000_FFFF`` and once so that its last beat is the first of the next page (``0x1001_0000``). The Y plane starts at ``0x4000_0000``, the Cb plane a little more than 8 KB past the end of the Y plane, and the Cr plane at ``0x3800_0FC0``. Before the commands of a case, and before each DECODE that the bench adds, every plane word is filled with ``0xDEADBEEFDEADBEEF``.
+
+The memory answers every read beat past the file's last beat, which is the beat that holds byte SRC_ADDR + SRC_LEN - 1, with SLVERR. The bench takes SRC_ADDR and SRC_LEN as it wrote them before the START, which are the values that the core latches.
+
+The cases last_beat1 to last_beat8 end with a last beat that holds 1 to 8 bytes of the file. In last_beat1 the EOI marker is split, with 0xFF as the last byte of one beat and 0xD9 alone in the last beat. From last_beat3 on, the last scan's data ends in the last beat beside EOI.
 
 Checks
 ======
@@ -109,7 +119,7 @@
 =====================  ===============================================================================
 interface              rule
 =====================  ===============================================================================
-read master            ARVALID held until ARREADY with ARADDR and ARLEN stable, ARLEN at most 7, ARADDR 8-byte aligned, no burst across 4 KB, at most four bursts outstanding, every R beat accepted, RREADY high from the second cycle out of reset
+read master            ARVALID held until ARREADY with ARADDR and ARLEN stable, ARLEN at most 7, ARADDR 8-byte aligned, no burst across 4 KB, no burst past the file's last beat, at most four bursts outstanding, every R beat accepted, RREADY high from the second cycle out of reset
 write master           AWVALID and WVALID held until ready with their payloads stable, AWLEN 7, AWADDR 64-byte aligned, no burst across 4 KB, WLAST exactly on the eighth beat, at most four blocks ahead of their write responses, BREADY high from the second cycle out of reset
 both masters           no AWVALID, WVALID, ARVALID, RREADY or BREADY from the third core_clk edge after ``core_rst_n`` falls until the third edge after it rises
 memory                 RVALID and BVALID held until ready with their payloads stable
@@ -118,6 +128,19 @@
 
 The checkers follow the reset synchronizer of the specification: the domain's reset asserts and releases on the third edge of its own clock after the input changes.
 
+The read bound is checked at every AR handshake in every run, against the last beat of the file as latched at the START. The first request that covers a beat past it is reported with ``$error``, giving the core cycle, ARADDR, ARLEN and the address of the last beat, and every such request counts as a failed check.
+
+Shortened bursts
+----------------
+
+A lane's burst that is cut to end on the file's last beat is seen at the ports as a burst of fewer than eight beats that ends there, taken after the header unit's walk has read that beat. The first such burst of a last_beat7 command that is taken while a block write is in flight starts one of three steps:
+
+- in ``axi_errors`` its own beats answer SLVERR, and the command must end in RDERR
+- in ``axi_errors`` the memory holds all read data and answers every write with SLVERR until a write error has been taken, and the command must end in WRERR. The write error must be answered while the burst is still outstanding
+- in ``core_reset``, ``core_rst_n`` falls within two cycles and the reset is checked as described below
+
+The specification gives no time in which a read error stops a command, so only the write error can be made to meet the shortened burst outstanding. A command that issues no such burst fails the run, and a clean decode of last_beat7 follows in both runs.
+
 Registers
 ---------
 
--- a/tb/pjd_tb.sv
+++ b/tb/pjd_tb.sv
@@ -1,8 +1,8 @@
 `timescale 1ns/1ps
 
-`include "tb/pjd_tb_memory.sv"
-`include "tb/pjd_tb_axi_check.sv"
-`include "tb/pjd_tb_lite_check.sv"
+`include "pjd_tb_memory.sv"
+`include "pjd_tb_axi_check.sv"
+`include "pjd_tb_lite_check.sv"
 
 module pjd_tb;
 
@@ -37,6 +37,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  localparam logic [31:0] SOURCE_BASE = 32'h1000_0FE8;
   localparam logic [63:0] UNWRITTEN = 64'hDEAD_BEEF_DEAD_BEEF;
   localparam logic [63:0] MISSING = 64'h0BAD_F11E_0BAD_F11E;
   localparam int PARAM_WORDS = 20;
@@ -54,6 +55,7 @@
   int unsigned seed = 1;
   longint watchdog_cycles = 1_500_000;
   bit memory_stall = 1'b0;
+  bit memory_hold = 1'b0;
   bit lite_stall = 1'b0;
   logic [31:0] read_error_low = '0;
   logic [31:0] read_error_high = '0;
@@ -197,6 +199,16 @@
     .scan_out       (scan_out)
   );
 
+  // file bounds, as the registers hold them and as the last START latched them
+  logic [31:0] source_register = '0;
+  logic [31:0] length_register = '0;
+  longint file_last_beat = -1;
+
+  always @(negedge ctl_rst_n) begin
+    source_register = '0;
+    length_register = '0;
+  end
+
   // memory and protocol checks
   int reads_outstanding;
   int writes_outstanding;
@@ -229,11 +241,13 @@
     .bready             (m_axi_bready),
     .read_latency       (read_latency),
     .stall              (memory_stall),
+    .hold_reads         (memory_hold),
     .seed               (seed),
     .read_error_low     (read_error_low),
     .read_error_high    (read_error_high),
     .write_error_low    (write_error_low),
     .write_error_high   (write_error_high),
+    .last_beat          (file_last_beat),
     .reads_outstanding  (reads_outstanding),
     .writes_outstanding (writes_outstanding)
   );
@@ -252,6 +266,8 @@
     .rlast        (m_axi_rlast),
     .rvalid       (m_axi_rvalid),
     .rready       (m_axi_rready),
+    .cycle        (core_cycle),
+    .last_beat    (file_last_beat),
     .violations   (read_violations)
   );
 
@@ -351,7 +367,7 @@
   int mcu_rows;
   int row_blocks;
   int passes;
-  logic [31:0] source_base = 32'h1000_0FE8;
+  logic [31:0] source_base = SOURCE_BASE;
   logic [31:0] plane_base [3];
 
   // command under way
@@ -707,6 +723,13 @@
 
   task automatic post_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input bit hold = 1'b0, input bit check = 1'b0, input logic [1:0] expected = OKAY);
+    if (address == REG_SRC_ADDR)
+      source_register = data & 32'hFFFF_FFF8;
+    if (address == REG_SRC_LEN)
+      length_register = data & 32'h007F_FFFF;
+    if (address == REG_CMD && data[1:0] != 2'b00 && !(check && expected != OKAY))
+      file_last_beat = (longint'(source_register) + longint'(length_register) - 1) >>> 3;
+
     write_address = address;
     write_data = data;
     write_strobe = strobe;
@@ -836,14 +859,19 @@
     plane_base[1] = ((plane_base[0] + 32'(plane_blocks[0] * 64) + 32'hFFF) & ~32'hFFF) + 32'h0000_2040;
     plane_base[2] = 32'h3800_0FC0;
 
-    memory.clear();
-    for (int i = 0; i < words; i++)
-      memory.write_word(source_base + 32'(i * 8), source_words[i]);
+    store_file(SOURCE_BASE);
 
     $display("case %s: %0dx%0d %s, %0d scans, %0d blocks, SRC_LEN %0d", name, case_width, case_height,
              case_yuv420 ? "4:2:0" : "4:4:4", case_scans, image_blocks, case_src_len);
   endtask
 
+  function automatic void store_file(input logic [31:0] base);
+    source_base = base;
+    memory.clear();
+    for (int i = 0; i < (case_src_len + 7) / 8; i++)
+      memory.write_word(source_base + 32'(i * 8), source_words[i]);
+  endfunction
+
   task automatic program_case();
     reg_write(REG_SRC_ADDR, source_base);
     reg_write(REG_SRC_LEN, case_src_len);
@@ -1040,8 +1068,12 @@
       fail($sformatf("%0.2f cycles a block, bound %0d", block_cycles, case_cycle_bound));
   endfunction
 
-  task automatic run_case(input string name, input bit figure = 1'b0);
+  task automatic run_case(input string name, input bit figure = 1'b0, input logic [31:0] file_end = '0);
     load_case(name);
+    if (file_end != '0) begin
+      store_file((file_end - 32'(case_src_len)) & ~32'h7);
+      $display("file placed at %h, last byte at %h", source_base, source_base + 32'(case_src_len) - 1);
+    end
     program_case();
     fill_planes();
 
@@ -1109,6 +1141,112 @@
              reads_outstanding, writes_outstanding, command_blocks, starts, events);
   endtask
 
+  // shortened bursts at the end of the file. the header unit's walk reads the last beat once, so the
+  // first burst of a command that ends there is its own, and a later one of fewer than eight beats is
+  // a lane's. the memory holds read data until the write error is answered, so that the abort meets
+  // the shortened burst outstanding
+  localparam int SHORTENED_ONLY = 0;
+  localparam int SHORTENED_READ_ERROR = 1;
+  localparam int SHORTENED_WRITE_ERROR = 2;
+
+  bit shortened_armed = 1'b0;
+  int shortened_action = SHORTENED_ONLY;
+  bit shortened_seen = 1'b0;
+  int shortened_ahead = 0;
+  int ending_bursts = 0;
+  int reads_in_flight = 0;
+  int writes_in_flight = 0;
+  bit write_error_seen = 1'b0;
+  longint hold_limit = 0;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      reads_in_flight = 0;
+      writes_in_flight = 0;
+      shortened_ahead = 0;
+    end else begin
+      if (m_axi_awvalid && m_axi_awready)
+        writes_in_flight++;
+      if (m_axi_bvalid && m_axi_bready)
+        writes_in_flight--;
+      if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
+        reads_in_flight--;
+        if (shortened_ahead > 0)
+          shortened_ahead--;
+      end
+
+      // the abort must be answered before the shortened burst completes
+      if (shortened_armed && shortened_action == SHORTENED_WRITE_ERROR && !write_error_seen &&
+          m_axi_bvalid && m_axi_bready && m_axi_bresp != OKAY) begin
+        write_error_seen = 1'b1;
+        memory_hold = 1'b0;
+        if (shortened_ahead == 0)
+          fail("write error answered after the shortened burst completed");
+        else
+          $display("write error answered in cycle %0d, %0d reads owed up to the shortened burst", core_cycle,
+                   shortened_ahead);
+      end
+      if (memory_hold && core_cycle > hold_limit) begin
+        memory_hold = 1'b0;
+        fail("no write answered while the shortened burst was held");
+      end
+
+      if (m_axi_arvalid && m_axi_arready) begin
+        reads_in_flight++;
+        if (shortened_armed && !shortened_seen &&
+            longint'(m_axi_araddr[31:3]) + longint'(m_axi_arlen) == file_last_beat) begin
+          ending_bursts++;
+          if (ending_bursts > 1 && m_axi_arlen < 8'd7 && writes_in_flight > 0) begin
+            shortened_seen = 1'b1;
+            shortened_ahead = reads_in_flight;
+            $display("shortened burst at %h of %0d beats taken in cycle %0d, %0d reads and %0d writes in flight",
+                     m_axi_araddr, int'(m_axi_arlen) + 1, core_cycle, reads_in_flight, writes_in_flight);
+            if (shortened_action == SHORTENED_READ_ERROR) begin
+              read_error_low = m_axi_araddr;
+              read_error_high = 32'((file_last_beat + 1) << 3);
+            end else if (shortened_action == SHORTENED_WRITE_ERROR) begin
+              write_error_low = '0;
+              write_error_high = '1;
+              memory_hold = 1'b1;
+              hold_limit = core_cycle + 2000;
+            end
+          end
+        end
+      end
+    end
+  end
+
+  function automatic void arm_shortened(input int action);
+    shortened_armed = 1'b1;
+    shortened_action = action;
+    shortened_seen = 1'b0;
+    ending_bursts = 0;
+    write_error_seen = 1'b0;
+  endfunction
+
+  function automatic void disarm_shortened();
+    if (!shortened_seen)
+      fail("no shortened burst at the end of the file while a block write was in flight");
+    if (shortened_action == SHORTENED_WRITE_ERROR && !write_error_seen)
+      fail("no write error answered after the shortened burst");
+    shortened_armed = 1'b0;
+    read_error_low = '0;
+    read_error_high = '0;
+    write_error_low = '0;
+    write_error_high = '0;
+  endfunction
+
+  task automatic wait_shortened();
+    longint limit;
+
+    limit = core_cycle + command_bound();
+    while (!shortened_seen) begin
+      @(posedge core_clk);
+      if (core_cycle > limit)
+        stop("no shortened burst at the end of the file while a block write was in flight");
+    end
+  endtask
+
   task automatic power_on();
     logic [31:0] status;
 
@@ -1206,6 +1344,19 @@
     fill_planes();
     run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
     compare_planes(1'b0, 0, 0);
+
+    // errors in and beside a shortened burst at the end of the file
+    load_case("last_beat7");
+    program_case();
+    arm_shortened(SHORTENED_READ_ERROR);
+    run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_RDERR);
+    disarm_shortened();
+    arm_shortened(SHORTENED_WRITE_ERROR);
+    run_command(CMD_BOTH, 0, mcu_rows, -1, ERR_WRERR);
+    disarm_shortened();
+    fill_planes();
+    run_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0);
+    compare_planes(1'b0, 0, 0);
   endtask
 
   // an event that lands in the cycle of an IRQ_STATUS clear keeps its bit
@@ -1479,6 +1630,20 @@
     program_case();
     core_reset_round(1'b1);
     core_reset_round(1'b0);
+
+    // core reset while a shortened burst at the end of the file is outstanding
+    load_case("last_beat7");
+    program_case();
+    fill_planes();
+    reg_write(REG_WINDOW, window_value(0, mcu_rows));
+    expect_command(CMD_BOTH, 0, mcu_rows, image_blocks, 0, 1'b1);
+    arm_shortened(SHORTENED_ONLY);
+    start(CMD_BOTH);
+    wait_shortened();
+    disarm_shortened();
+    if (shortened_ahead == 0)
+      fail("shortened burst completed before the core reset");
+    core_reset(CMD_BOTH);
   endtask
 
   // ctl reset alone, with a write response and a read response held by the manager
@@ -1602,10 +1767,11 @@
     case (test_name)
       "workload":   case_list = '{"workload"};
       "sampling":   case_list = '{"default_444", "default_420"};
-      "scans":      case_list = '{"scans16", "refine93", "huff176", "dqt_redef", "dc_walk", "refine_al"};
-      "geometry":   case_list = '{"narrow48", "odd_pad", "eobrun_rows"};
+      "scans":      case_list = '{"scans16", "refine93", "huff176", "dqt_redef", "dc_walk", "refine_al", "last_beat5"};
+      "geometry":   case_list = '{"narrow48", "odd_pad", "eobrun_rows", "last_beat1", "last_beat2", "last_beat3",
+                                  "last_beat4"};
       "wide":       case_list = '{"wide1024"};
-      "window":     case_list = '{"window", "stuffed_ckpt", "stuffed_far"};
+      "window":     case_list = '{"window", "stuffed_ckpt", "stuffed_far", "last_beat6"};
       "corrupt":    case_list = '{"corrupt_noindex", "corrupt_soi", "corrupt_baseline", "corrupt_dri", "corrupt_scans",
                                   "corrupt_huff", "corrupt_trunc", "corrupt_window", "odd_pad"};
       "stalls":     test_stalls();
@@ -1632,6 +1798,12 @@
       decode_window(mcu_rows / 2, mcu_rows - mcu_rows / 2);
     end
 
+    // a file that ends on a 4 KB boundary, and one whose last beat is the first of a page
+    if (test_name == "geometry") begin
+      run_case("last_beat8", 1'b0, 32'h1001_0000);
+      run_case("last_beat8", 1'b0, 32'h1001_0008);
+    end
+
     repeat (20) @(posedge ctl_clk);
     if (errors() != 0)
       stop("checks failed");
--- a/tb/pjd_tb_axi_check.sv
+++ b/tb/pjd_tb_axi_check.sv
@@ -12,6 +12,8 @@
   input  logic        rlast,
   input  logic        rvalid,
   input  logic        rready,
+  input  longint      cycle,
+  input  longint      last_beat,
   output int          violations
 );
 
@@ -22,6 +24,7 @@
   logic [66:0] r_payload = '0;
   int          outstanding = 0;
   int          awake = 0;
+  bit          bound_reported = 1'b0;
 
   initial violations = 0;
 
@@ -49,6 +52,15 @@
           else report($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, int'(arlen) + 1));
       end
 
+      // read bound
+      if (arvalid && arready && longint'(araddr[31:3]) + longint'(arlen) > last_beat) begin
+        violations++;
+        if (!bound_reported)
+          $error("read past the file's last beat: cycle %0d, ARADDR %h, ARLEN %0d, last beat %h", cycle, araddr,
+                 arlen, 32'(last_beat << 3));
+        bound_reported = 1'b1;
+      end
+
       if (r_waiting)
         assert (rvalid && {rdata, rresp, rlast} == r_payload) else report("memory dropped or changed an R beat");
       if (rvalid)
--- a/tb/pjd_tb_memory.sv
+++ b/tb/pjd_tb_memory.sv
@@ -26,11 +26,13 @@
 
   input  int          read_latency,
   input  bit          stall,
+  input  bit          hold_reads,
   input  int unsigned seed,
   input  logic [31:0] read_error_low,
   input  logic [31:0] read_error_high,
   input  logic [31:0] write_error_low,
   input  logic [31:0] write_error_high,
+  input  longint      last_beat,
   output int          reads_outstanding,
   output int          writes_outstanding
 );
@@ -127,12 +129,12 @@
           reads_done++;
       end
 
-      if ((!rvalid || rready) && read_queue.size() != 0 && read_queue[0].ready <= cycle &&
+      if ((!rvalid || rready) && read_queue.size() != 0 && read_queue[0].ready <= cycle && !hold_reads &&
           (!stall || random_r % 4 != 0)) begin
         address = read_queue[0].address + 32'(read_beat) * 8;
         rvalid <= 1'b1;
         rdata <= read_word(address);
-        rresp <= in_range(address, read_error_low, read_error_high) ? 2'b10 : 2'b00;
+        rresp <= (in_range(address, read_error_low, read_error_high) || longint'(address[31:3]) > last_beat) ? 2'b10 : 2'b00;
         rlast <= read_beat == int'(read_queue[0].length);
         if (read_beat == int'(read_queue[0].length)) begin
           void'(read_queue.pop_front());
