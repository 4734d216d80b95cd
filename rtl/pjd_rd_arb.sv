module pjd_rd_arb #(
  parameter int N_LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [N_LANES:0]       rd_req,
  input  logic [N_LANES:0][28:0] rd_addr,
  input  logic [N_LANES:0][2:0]  rd_len,
  input  logic [N_LANES:0]       rd_urgent,
  output logic [N_LANES:0]       rd_gnt,

  output logic [63:0]            rd_data,
  output logic                   rd_valid,
  output logic [3:0]             rd_id,
  output logic                   rd_last,
  output logic                   rd_err,

  output logic [31:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [63:0]            m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  input  logic                   abort,
  output logic                   idle
);

  localparam int NREQ = N_LANES + 1;
  localparam int LANE_BITS = $clog2(N_LANES);
  localparam int MAX_OUTSTANDING = 4;

  logic [N_LANES-1:0][28:0] lane_addr;
  logic [N_LANES-1:0][2:0]  lane_len;
  logic [N_LANES-1:0]       lane_req;
  logic [N_LANES-1:0]       lane_urgent;
  logic                     header_req;
  logic                     header_urgent;

  assign lane_addr = rd_addr[N_LANES-1:0];
  assign lane_len = rd_len[N_LANES-1:0];
  assign lane_req = rd_req[N_LANES-1:0];
  assign lane_urgent = rd_req[N_LANES-1:0] & rd_urgent[N_LANES-1:0];
  assign header_req = rd_req[N_LANES];
  assign header_urgent = rd_req[N_LANES] & rd_urgent[N_LANES];

  logic                 arvalid_q;
  logic [28:0]          araddr_q;
  logic [2:0]           arlen_q;
  logic [NREQ-1:0]      gnt_q;
  logic [LANE_BITS-1:0] last_lane_q;
  logic [2:0]           outstanding_q;

  logic                 rvalid_q;
  logic [63:0]          rdata_q;
  logic [1:0]           rresp_q;
  logic                 rlast_q;
  logic                 rready_q;

  logic [3:0][3:0]      owner_q;
  logic [1:0]           owner_write_q;
  logic [1:0]           owner_read_q;

  // grant choice
  logic [N_LANES-1:0] pool;
  logic [N_LANES-1:0] after_last;
  logic [N_LANES-1:0] upper;
  logic [N_LANES-1:0] candidates;
  logic [N_LANES-1:0] lane_pick;
  logic [LANE_BITS-1:0] lane_index;
  logic               pick_header;
  logic               can_grant;
  logic               grant;
  logic [3:0]         grant_id;
  logic [28:0]        grant_addr;
  logic [2:0]         grant_len;

  assign pool = (|lane_urgent) ? lane_urgent : lane_req;
  assign pick_header = header_req && (header_urgent || !(|lane_urgent));

  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      after_last[k] = k > int'(last_lane_q);
    end
  end

  assign upper = pool & after_last;
  assign candidates = (|upper) ? upper : pool;
  assign lane_pick = candidates & (~candidates + 1'b1);

  always_comb begin
    lane_index = '0;
    for (int k = 0; k < N_LANES; k++) begin
      if (lane_pick[k]) begin
        lane_index = lane_index | LANE_BITS'(k);
      end
    end
  end

  assign can_grant = !abort && !arvalid_q && (outstanding_q != 3'(MAX_OUTSTANDING));
  assign grant = can_grant && (header_req || (|lane_req));

  // one-hot select of the granted request
  always_comb begin
    grant_addr = '0;
    grant_len = '0;
    for (int k = 0; k < N_LANES; k++) begin
      grant_addr = grant_addr | (lane_addr[k] & {29{lane_pick[k]}});
      grant_len = grant_len | (lane_len[k] & {3{lane_pick[k]}});
    end
    if (pick_header) begin
      grant_addr = rd_addr[N_LANES];
      grant_len = rd_len[N_LANES];
    end
  end

  assign grant_id = pick_header ? 4'(N_LANES) : 4'(lane_index);

  // address channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      araddr_q <= '0;
      arlen_q <= '0;
      gnt_q <= '0;
      last_lane_q <= LANE_BITS'(N_LANES - 1);
    end else begin
      gnt_q <= '0;
      if (arvalid_q && m_axi_arready) begin
        arvalid_q <= 1'b0;
      end
      if (grant) begin
        arvalid_q <= 1'b1;
        araddr_q <= grant_addr;
        arlen_q <= grant_len;
        if (pick_header) begin
          gnt_q[N_LANES] <= 1'b1;
        end else begin
          gnt_q[N_LANES-1:0] <= lane_pick;
          last_lane_q <= lane_index;
        end
      end
    end
  end

  // read data, captured at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= '0;
      rlast_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= m_axi_rvalid && rready_q;
      if (m_axi_rvalid && rready_q) begin
        rdata_q <= m_axi_rdata;
        rresp_q <= m_axi_rresp;
        rlast_q <= m_axi_rlast;
      end
    end
  end

  // requester of each burst, in issue order
  logic burst_end;

  assign burst_end = rvalid_q && rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= '0;
      owner_write_q <= '0;
      owner_read_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (grant) begin
        owner_q[owner_write_q] <= grant_id;
        owner_write_q <= owner_write_q + 2'd1;
      end
      if (burst_end) begin
        owner_read_q <= owner_read_q + 2'd1;
      end
      outstanding_q <= outstanding_q + 3'(grant) - 3'(burst_end);
    end
  end

  assign rd_gnt = gnt_q;

  assign rd_data = rdata_q;
  assign rd_valid = rvalid_q;
  assign rd_id = owner_q[owner_read_q];
  assign rd_last = rlast_q;
  assign rd_err = |rresp_q;

  assign m_axi_araddr = {araddr_q, 3'b000};
  assign m_axi_arlen = {5'b00000, arlen_q};
  assign m_axi_arvalid = arvalid_q;
  assign m_axi_rready = rready_q;

  assign idle = outstanding_q == 3'd0;

endmodule
