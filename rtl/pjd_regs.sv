module pjd_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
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

  output logic        start,
  output logic [1:0]  cmd,
  output logic [28:0] src_addr,
  output logic [22:0] src_len,
  output logic [25:0] base_y,
  output logic [25:0] base_cb,
  output logic [25:0] base_cr,
  output logic [8:0]  win_first,
  output logic [8:0]  win_count,

  input  logic        busy,
  input  logic        core_reset,
  input  logic        indexed,
  input  logic [3:0]  error,
  input  logic [31:0] info,
  input  logic        done_event,
  input  logic        error_event
);

  localparam logic [31:0] ID_VALUE = 32'h504A4401;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CMD = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_SRC_ADDR = 6'h05;
  localparam logic [5:0] REG_SRC_LEN = 6'h06;
  localparam logic [5:0] REG_Y_BASE = 6'h07;
  localparam logic [5:0] REG_CB_BASE = 6'h08;
  localparam logic [5:0] REG_CR_BASE = 6'h09;
  localparam logic [5:0] REG_WINDOW = 6'h0A;
  localparam logic [5:0] REG_INFO = 6'h0B;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awready_q;
  logic        aw_full_q;
  logic [7:0]  aw_addr_q;
  logic        wready_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic [1:0]  irq_status_q;
  logic [1:0]  irq_enable_q;
  logic        irq_q;

  logic [1:0]  cmd_q;
  logic [28:0] src_addr_q;
  logic [22:0] src_len_q;
  logic [25:0] base_y_q;
  logic [25:0] base_cb_q;
  logic [25:0] base_cr_q;
  logic [8:0]  win_first_q;
  logic [8:0]  win_count_q;

  // write channel
  logic       write;
  logic [5:0] write_reg;
  logic       write_known;
  logic       write_start;
  logic       start_refused;

  assign write = aw_full_q && w_full_q && !bvalid_q;
  assign write_reg = aw_addr_q[7:2];
  assign write_known = (aw_addr_q[1:0] == 2'b00) && (write_reg <= REG_INFO);
  assign write_start = write && write_known && (write_reg == REG_CMD) && (|w_data_q[1:0]);
  assign start_refused = busy || core_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      aw_full_q <= 1'b0;
      aw_addr_q <= '0;
      wready_q <= 1'b0;
      w_full_q <= 1'b0;
      w_data_q <= '0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (s_axil_awvalid && awready_q) begin
        aw_full_q <= 1'b1;
        aw_addr_q <= s_axil_awaddr;
      end
      if (s_axil_wvalid && wready_q) begin
        w_full_q <= 1'b1;
        w_data_q <= s_axil_wdata;
      end
      awready_q <= !aw_full_q && !(s_axil_awvalid && awready_q);
      wready_q <= !w_full_q && !(s_axil_wvalid && wready_q);

      if (write) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
        bvalid_q <= 1'b1;
        bresp_q <= (!write_known || (write_start && start_refused)) ? RESP_SLVERR : RESP_OKAY;
      end else if (bvalid_q && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // registers read by the core side are cleared on a clock edge only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= '0;
      src_addr_q <= '0;
      src_len_q <= '0;
      base_y_q <= '0;
      base_cb_q <= '0;
      base_cr_q <= '0;
      win_first_q <= '0;
      win_count_q <= '0;
    end else if (write && write_known) begin
      case (write_reg)
        REG_CMD: begin
          if ((|w_data_q[1:0]) && !start_refused) begin
            cmd_q <= w_data_q[1:0];
          end
        end
        REG_SRC_ADDR: src_addr_q <= w_data_q[31:3];
        REG_SRC_LEN: src_len_q <= w_data_q[22:0];
        REG_Y_BASE: base_y_q <= w_data_q[31:6];
        REG_CB_BASE: base_cb_q <= w_data_q[31:6];
        REG_CR_BASE: base_cr_q <= w_data_q[31:6];
        REG_WINDOW: begin
          win_first_q <= w_data_q[8:0];
          win_count_q <= w_data_q[24:16];
        end
        default: ;
      endcase
    end
  end

  // interrupt
  logic       irq_write;
  logic [1:0] irq_status_d;
  logic [1:0] irq_enable_d;

  assign irq_write = write && (aw_addr_q[1:0] == 2'b00);
  assign irq_status_d = (irq_status_q & ~((irq_write && (write_reg == REG_IRQ_STATUS)) ? w_data_q[1:0] : 2'b00))
                      | {error_event, done_event};
  assign irq_enable_d = (irq_write && (write_reg == REG_IRQ_ENABLE)) ? w_data_q[1:0] : irq_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_d;
      irq_enable_q <= irq_enable_d;
      irq_q <= |(irq_status_d & irq_enable_d);
    end
  end

  // read channel
  logic [5:0]  read_reg;
  logic [31:0] read_word;
  logic        read_known;

  assign read_reg = s_axil_araddr[7:2];
  assign read_known = (s_axil_araddr[1:0] == 2'b00) && (read_reg <= REG_INFO);

  always_comb begin
    case (read_reg)
      REG_ID: read_word = ID_VALUE;
      REG_STATUS: read_word = {20'd0, error, 5'd0, indexed, core_reset, busy};
      REG_IRQ_STATUS: read_word = {30'd0, irq_status_q};
      REG_IRQ_ENABLE: read_word = {30'd0, irq_enable_q};
      REG_SRC_ADDR: read_word = {src_addr_q, 3'd0};
      REG_SRC_LEN: read_word = {9'd0, src_len_q};
      REG_Y_BASE: read_word = {base_y_q, 6'd0};
      REG_CB_BASE: read_word = {base_cb_q, 6'd0};
      REG_CR_BASE: read_word = {base_cr_q, 6'd0};
      REG_WINDOW: read_word = {7'd0, win_count_q, 7'd0, win_first_q};
      REG_INFO: read_word = info;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      if (s_axil_arvalid && arready_q) begin
        arready_q <= 1'b0;
        rvalid_q <= 1'b1;
        rdata_q <= read_known ? read_word : 32'd0;
        rresp_q <= read_known ? RESP_OKAY : RESP_SLVERR;
      end else if (rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end else begin
        arready_q <= !rvalid_q;
      end
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;

  assign irq = irq_q;

  assign start = write_start && !start_refused;
  assign cmd = cmd_q;
  assign src_addr = src_addr_q;
  assign src_len = src_len_q;
  assign base_y = base_y_q;
  assign base_cb = base_cb_q;
  assign base_cr = base_cr_q;
  assign win_first = win_first_q;
  assign win_count = win_count_q;

endmodule
