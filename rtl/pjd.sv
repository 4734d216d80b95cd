module pjd #(
  parameter int N_LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import pjd_pkg::*;

  // resets
  logic core_reset_n;
  logic core_resetting_n;
  logic ctl_reset_n;
  logic ctl_resetting_n;

  pjd_rst_sync u_core_rst (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n),
    .resetting_n (core_resetting_n)
  );

  pjd_rst_sync u_ctl_rst (
    .clk         (ctl_clk),
    .rst_in_n    (ctl_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ctl_reset_n),
    .resetting_n (ctl_resetting_n)
  );

  // registers
  logic        reg_start;
  logic [1:0]  reg_cmd;
  logic [28:0] reg_src_addr;
  logic [22:0] reg_src_len;
  logic [25:0] reg_base_y;
  logic [25:0] reg_base_cb;
  logic [25:0] reg_base_cr;
  logic [8:0]  reg_win_first;
  logic [8:0]  reg_win_count;
  logic        reg_busy;
  logic        reg_core_reset;
  logic        reg_indexed;
  logic [3:0]  reg_error;
  logic [31:0] reg_info;
  logic        reg_done_event;
  logic        reg_error_event;

  pjd_regs u_regs (
    .clk            (ctl_clk),
    .rst_n          (ctl_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .start          (reg_start),
    .cmd            (reg_cmd),
    .src_addr       (reg_src_addr),
    .src_len        (reg_src_len),
    .base_y         (reg_base_y),
    .base_cb        (reg_base_cb),
    .base_cr        (reg_base_cr),
    .win_first      (reg_win_first),
    .win_count      (reg_win_count),
    .busy           (reg_busy),
    .core_reset     (reg_core_reset),
    .indexed        (reg_indexed),
    .error          (reg_error),
    .info           (reg_info),
    .done_event     (reg_done_event),
    .error_event    (reg_error_event)
  );

  // clock domain bridge
  logic        cmd_start;
  logic [1:0]  cmd;
  logic [28:0] src_addr;
  logic [22:0] src_len;
  logic [25:0] base_y;
  logic [25:0] base_cb;
  logic [25:0] base_cr;
  logic [8:0]  win_first;
  logic [8:0]  win_count;
  logic        cmd_busy;
  logic        cmd_end;
  logic [3:0]  cmd_error;
  logic        indexed;
  logic [31:0] info;
  geom_t       geom;

  assign info = {geom.yuv420, 2'b00, geom.scans, geom.height, 1'b0, geom.width};

  pjd_ctl_bridge u_bridge (
    .ctl_clk          (ctl_clk),
    .ctl_rst_n        (ctl_reset_n),
    .core_resetting_n (core_resetting_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ctl_resetting_n  (ctl_resetting_n),
    .start            (reg_start),
    .cmd              (reg_cmd),
    .src_addr         (reg_src_addr),
    .src_len          (reg_src_len),
    .base_y           (reg_base_y),
    .base_cb          (reg_base_cb),
    .base_cr          (reg_base_cr),
    .win_first        (reg_win_first),
    .win_count        (reg_win_count),
    .busy             (reg_busy),
    .core_reset       (reg_core_reset),
    .indexed          (reg_indexed),
    .error            (reg_error),
    .info             (reg_info),
    .done_event       (reg_done_event),
    .error_event      (reg_error_event),
    .core_start       (cmd_start),
    .core_cmd         (cmd),
    .core_src_addr    (src_addr),
    .core_src_len     (src_len),
    .core_base_y      (base_y),
    .core_base_cb     (base_cb),
    .core_base_cr     (base_cr),
    .core_win_first   (win_first),
    .core_win_count   (win_count),
    .core_busy        (cmd_busy),
    .core_end         (cmd_end),
    .core_end_error   (cmd_error),
    .core_indexed     (indexed),
    .core_info        (info)
  );

  // beats in the file, which bound the lanes' reads
  logic [19:0] file_beats;

  // read requests, lanes first and the header unit at index N_LANES
  logic [N_LANES:0]       rd_req;
  logic [N_LANES:0][28:0] rd_addr;
  logic [N_LANES:0][2:0]  rd_len;
  logic [N_LANES:0]       rd_urgent;
  logic [N_LANES:0]       rd_gnt;
  logic                   rd_idle;
  logic                   abort;

  // read data broadcast, one register stage for every two lanes
  localparam int RD_STAGES = (N_LANES + 1) / 2;

  typedef struct packed {
    logic        valid;
    logic [3:0]  id;
    logic        last;
    logic        err;
    logic [63:0] data;
  } rd_beat_t;

  rd_beat_t rd_bus [RD_STAGES];

  pjd_rd_arb #(
    .N_LANES (N_LANES)
  ) u_rd_arb (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_urgent     (rd_urgent),
    .rd_gnt        (rd_gnt),
    .rd_data       (rd_bus[0].data),
    .rd_valid      (rd_bus[0].valid),
    .rd_id         (rd_bus[0].id),
    .rd_last       (rd_bus[0].last),
    .rd_err        (rd_bus[0].err),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .abort         (abort),
    .idle          (rd_idle)
  );

  for (genvar s = 1; s < RD_STAGES; s++) begin : u_rd_stage_gen
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        rd_bus[s] <= '0;
      end else begin
        rd_bus[s] <= rd_bus[s-1];
      end
    end
  end

  // header unit
  logic        hdr_start;
  logic        hdr_done;
  logic        hdr_err;
  logic [3:0]  hdr_err_code;
  logic [3:0]  scan_index;
  scan_t       scan_entry;
  logic        qt_we;
  logic [5:0]  qt_addr;
  logic [63:0] qt_wdata;

  pjd_header #(
    .N_LANES (N_LANES)
  ) u_header (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .start     (hdr_start),
    .abort     (abort),
    .src_addr  (src_addr),
    .src_len   (src_len),
    .file_beats (file_beats),
    .done      (hdr_done),
    .err       (hdr_err),
    .err_code  (hdr_err_code),
    .rd_req    (rd_req[N_LANES]),
    .rd_addr   (rd_addr[N_LANES]),
    .rd_len    (rd_len[N_LANES]),
    .rd_urgent (rd_urgent[N_LANES]),
    .rd_gnt    (rd_gnt[N_LANES]),
    .rd_data   (rd_bus[0].data),
    .rd_valid  (rd_bus[0].valid),
    .rd_id     (rd_bus[0].id),
    .rd_err    (rd_bus[0].err),
    .geom      (geom),
    .scan_idx  (scan_index),
    .scan_desc (scan_entry),
    .qt_we     (qt_we),
    .qt_addr   (qt_addr),
    .qt_wdata  (qt_wdata)
  );

  // sequencer
  logic                    index_mode;
  logic [1:0]              slot_shift;
  logic [N_LANES-1:0]      load;
  logic                    load_active;
  scan_t                   load_scan;
  logic [1:0]              load_slot;
  logic                    step;
  logic [N_LANES-1:0]      lane_done;
  logic [N_LANES-1:0]      lane_err;
  logic [N_LANES-1:0][3:0] lane_err_code;
  logic [TILE_W-1:0]       chain_tile [N_LANES+1];
  tag_t                    chain_tag [N_LANES+1];
  logic                    fill;
  logic [6:0]              fill_col;
  logic                    fill_clear;
  logic                    entry_ready;
  logic                    write_ready;
  logic                    be_ready;
  logic                    be_idle;
  logic                    be_take;
  logic                    be_enable;
  logic                    wr_err;

  pjd_seq #(
    .N_LANES (N_LANES)
  ) u_seq (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cmd_start     (cmd_start),
    .cmd_index     (cmd[0]),
    .cmd_decode    (cmd[1]),
    .win_first     (win_first),
    .win_count     (win_count),
    .busy          (cmd_busy),
    .end_event     (cmd_end),
    .end_error     (cmd_error),
    .indexed       (indexed),
    .hdr_start     (hdr_start),
    .hdr_done      (hdr_done),
    .hdr_err       (hdr_err),
    .hdr_err_code  (hdr_err_code),
    .geom          (geom),
    .scan_index    (scan_index),
    .scan_entry    (scan_entry),
    .index_mode    (index_mode),
    .slot_shift    (slot_shift),
    .load          (load),
    .load_active   (load_active),
    .load_scan     (load_scan),
    .load_slot     (load_slot),
    .abort         (abort),
    .lane_done     (lane_done),
    .lane_err      (lane_err),
    .lane_err_code (lane_err_code),
    .exit_tag      (chain_tag[N_LANES]),
    .entry_tag     (chain_tag[0]),
    .step          (step),
    .fill          (fill),
    .fill_col      (fill_col),
    .fill_clear    (fill_clear),
    .entry_ready   (entry_ready),
    .write_ready   (write_ready),
    .be_ready      (be_ready),
    .be_idle       (be_idle),
    .be_take       (be_take),
    .be_enable     (be_enable),
    .wr_err        (wr_err),
    .rd_idle       (rd_idle)
  );

  // lane chain
  for (genvar k = 0; k < N_LANES; k++) begin : u_lane_gen
    pjd_lane #(
      .LANE    (k),
      .N_LANES (N_LANES)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .geom        (geom),
      .index_mode  (index_mode),
      .slot_shift  (slot_shift),
      .src_addr    ({src_addr, 3'b000}),
      .file_beats  (file_beats),
      .load        (load[k]),
      .load_active (load_active),
      .load_scan   (load_scan),
      .load_slot   (load_slot),
      .step        (step),
      .tile_in     (chain_tile[k]),
      .tag_in      (chain_tag[k]),
      .tile_out    (chain_tile[k+1]),
      .tag_out     (chain_tag[k+1]),
      .done        (lane_done[k]),
      .rd_req      (rd_req[k]),
      .rd_addr     (rd_addr[k]),
      .rd_len      (rd_len[k]),
      .rd_urgent   (rd_urgent[k]),
      .rd_gnt      (rd_gnt[k]),
      .rd_data     (rd_bus[k/2].data),
      .rd_valid    (rd_bus[k/2].valid),
      .rd_id       (rd_bus[k/2].id),
      .rd_last     (rd_bus[k/2].last),
      .rd_err      (rd_bus[k/2].err),
      .err         (lane_err[k]),
      .err_code    (lane_err_code[k]),
      .abort       (abort)
    );
  end

  // row buffer
  pjd_rowbuf u_rowbuf (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .step        (step),
    .exit_done   (lane_done[N_LANES-1]),
    .exit_tag    (chain_tag[N_LANES]),
    .exit_tile   (chain_tile[N_LANES]),
    .write_ready (write_ready),
    .fill        (fill),
    .fill_col    (fill_col),
    .fill_clear  (fill_clear),
    .entry_ready (entry_ready),
    .entry_tile  (chain_tile[0])
  );

  // back end
  logic                   dq_valid;
  logic                   dq_ready;
  logic [3:0]             dq_group;
  logic [3:0][COEF_W-1:0] dq_coef;
  tag_t                   dq_tag;
  logic                   px_valid;
  logic                   px_ready;
  logic [63:0]            px_row;
  logic [2:0]             px_y;
  tag_t                   px_tag;
  logic                   dequant_idle;
  logic                   idct_idle;
  logic                   wr_idle;

  assign be_idle = dequant_idle && idct_idle && wr_idle;

  // the back end has nothing to do during an index alone
  logic be_clk;

  pjd_clk_gate u_be_gate (
    .clk         (core_clk),
    .enable      (be_enable),
    .test_enable (scan_en),
    .gated_clk   (be_clk)
  );

  pjd_dequant u_dequant (
    .clk      (be_clk),
    .rst_n    (core_reset_n),
    .be_take  (be_take),
    .tile_in  (chain_tile[N_LANES]),
    .tag_in   (chain_tag[N_LANES]),
    .ready    (be_ready),
    .qt_we    (qt_we),
    .qt_addr  (qt_addr),
    .qt_wdata (qt_wdata),
    .dq_valid (dq_valid),
    .dq_ready (dq_ready),
    .dq_group (dq_group),
    .dq_coef  (dq_coef),
    .dq_tag   (dq_tag),
    .idle     (dequant_idle)
  );

  pjd_idct u_idct (
    .clk      (be_clk),
    .rst_n    (core_reset_n),
    .dq_valid (dq_valid),
    .dq_ready (dq_ready),
    .dq_group (dq_group),
    .dq_coef  (dq_coef),
    .dq_tag   (dq_tag),
    .px_valid (px_valid),
    .px_ready (px_ready),
    .px_row   (px_row),
    .px_y     (px_y),
    .px_tag   (px_tag),
    .idle     (idct_idle)
  );

  pjd_wr u_wr (
    .clk      (be_clk),
    .rst_n    (core_reset_n),
    .geom     (geom),
    .base_y   (base_y),
    .base_cb  (base_cb),
    .base_cr  (base_cr),
    .px_valid (px_valid),
    .px_ready (px_ready),
    .px_row   (px_row),
    .px_y     (px_y),
    .px_tag   (px_tag),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .err      (wr_err),
    .retire   (),
    .idle     (wr_idle)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
