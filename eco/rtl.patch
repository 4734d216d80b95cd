--- a/rtl/pjd.sv
+++ b/rtl/pjd.sv
@@ -192,6 +192,9 @@
     .core_info        (info)
   );
 
+  // beats in the file, which bound the lanes' reads
+  logic [19:0] file_beats;
+
   // read requests, lanes first and the header unit at index N_LANES
   logic [N_LANES:0]       rd_req;
   logic [N_LANES:0][28:0] rd_addr;
@@ -272,6 +275,7 @@
     .abort     (abort),
     .src_addr  (src_addr),
     .src_len   (src_len),
+    .file_beats (file_beats),
     .done      (hdr_done),
     .err       (hdr_err),
     .err_code  (hdr_err_code),
@@ -376,6 +380,7 @@
       .index_mode  (index_mode),
       .slot_shift  (slot_shift),
       .src_addr    ({src_addr, 3'b000}),
+      .file_beats  (file_beats),
       .load        (load[k]),
       .load_active (load_active),
       .load_scan   (load_scan),
--- a/rtl/pjd_header.sv
+++ b/rtl/pjd_header.sv
@@ -10,6 +10,7 @@
   input  logic         abort,
   input  logic [28:0]  src_addr,
   input  logic [22:0]  src_len,
+  output logic [19:0]  file_beats,
   output logic         done,
   output logic         err,
   output logic [3:0]   err_code,
@@ -1114,6 +1115,7 @@
   assign err = err_q;
   assign err_code = err_code_q;
 
+  assign file_beats = file_beats_q;
   assign rd_req = rd_req_q;
   assign rd_addr = fetch_addr_q;
   assign rd_len = rd_len_q;
--- a/rtl/pjd_lane.sv
+++ b/rtl/pjd_lane.sv
@@ -12,6 +12,7 @@
   input  logic              index_mode,
   input  logic [1:0]        slot_shift,
   input  logic [31:0]       src_addr,
+  input  logic [19:0]       file_beats,
 
   input  logic              load,
   input  logic              load_active,
@@ -559,6 +560,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .src_addr   (src_addr),
+    .file_beats (file_beats),
     .seek       (fetch_seek),
     .seek_ofs   (fetch_ofs),
     .enable     (fetch_on),
--- a/rtl/pjd_lane_fetch.sv
+++ b/rtl/pjd_lane_fetch.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
 
   input  logic [31:0] src_addr,
+  input  logic [19:0] file_beats,
   input  logic        seek,
   input  logic [21:0] seek_ofs,
   input  logic        enable,
@@ -38,6 +39,7 @@
   logic                     stale_q;
   logic [5:0]               out_q;
   logic [5:0]               drop_q;
+  logic [19:0]              left_q;
 
   logic [DEPTH-1:0][64:0]   fifo_q;
   logic [PTR_W-1:0]         wr_q;
@@ -63,9 +65,17 @@
     if (to_page < 10'(burst)) begin
       burst = to_page[3:0];
     end
+    if (left_q < 20'(burst)) begin
+      burst = left_q[3:0];
+    end
   end
 
-  assign ask = enable && !seek && !req_q && !room[6] && room >= 7'(DEPTH / 2);
+  // beats of the file from a new position on, none where the position lies past the file
+  logic [20:0] seek_left;
+
+  assign seek_left = {1'b0, file_beats} - {2'b00, seek_ofs[21:3]};
+
+  assign ask = enable && !seek && !req_q && !room[6] && room >= 7'(DEPTH / 2) && left_q != 20'd0;
 
   // beats, of which those owed to an old position are dropped
   logic mine;
@@ -87,21 +97,22 @@
       stale_q <= 1'b0;
       out_q <= '0;
       drop_q <= '0;
+      left_q <= '0;
     end else begin
       // request
-      // an aborted command takes back a request still waiting, since the arbiter grants nothing
-      // during the abort and would otherwise grant it once the next command has started
+      // an abort or a seek takes back a request still waiting, so that it is never issued at a
+      // position it was not sized for; a grant decided in the seek's cycle still arrives in the
+      // next one, and stale_q marks it for that cycle alone
       if (rd_gnt) begin
         req_q <= 1'b0;
-        stale_q <= 1'b0;
-      end else if (abort) begin
+      end else if (abort || seek) begin
         req_q <= 1'b0;
-        stale_q <= 1'b0;
       end else if (ask) begin
         req_q <= 1'b1;
         len_q <= 3'(burst - 4'd1);
         urgent_q <= urgent;
       end
+      stale_q <= seek && req_q && !rd_gnt;
 
       // beats owed
       out_q <= out_q + (rd_gnt ? 6'(granted) : 6'd0) - (mine ? 6'd1 : 6'd0);
@@ -110,14 +121,13 @@
       if (seek) begin
         addr_q <= 29'((src_addr + {10'd0, seek_ofs}) >> 3);
         drop_q <= out_q - (mine ? 6'd1 : 6'd0) + (rd_gnt ? 6'(granted) : 6'd0);
-        if (req_q && !rd_gnt) begin
-          stale_q <= 1'b1;
-        end
+        left_q <= seek_left[20] ? 20'd0 : seek_left[19:0];
       end else begin
         drop_q <= drop_q - ((mine && drop_q != 6'd0) ? 6'd1 : 6'd0)
                          + ((rd_gnt && stale_q) ? 6'(granted) : 6'd0);
         if (rd_gnt && !stale_q) begin
           addr_q <= addr_q + 29'(granted);
+          left_q <= left_q - 20'(granted);
         end
       end
     end
