module pjd_lane_fetch #(
  parameter int LANE = 0,
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] src_addr,
  input  logic [19:0] file_beats,
  input  logic        seek,
  input  logic [21:0] seek_ofs,
  input  logic        enable,
  input  logic        urgent,
  input  logic        abort,

  output logic        rd_req,
  output logic [31:3] rd_addr,
  output logic [2:0]  rd_len,
  output logic        rd_urgent,
  input  logic        rd_gnt,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,
  input  logic [3:0]  rd_id,
  input  logic        rd_err,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_err,
  input  logic        pop
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = PTR_W + 1;

  logic [31:3]              addr_q;
  logic                     req_q;
  logic [2:0]               len_q;
  logic                     urgent_q;
  logic                     stale_q;
  logic [5:0]               out_q;
  logic [5:0]               drop_q;
  logic [19:0]              left_q;

  logic [DEPTH-1:0][64:0]   fifo_q;
  logic [PTR_W-1:0]         wr_q;
  logic [PTR_W-1:0]         rd_q;
  logic [CNT_W-1:0]         count_q;

  // a burst is asked for only when the store has room for all of it, beats still owed included
  logic [5:0]  live;
  logic [6:0]  room;
  logic [9:0]  to_page;
  logic [3:0]  burst;
  logic        ask;

  assign live = out_q - drop_q;
  assign room = 7'(DEPTH) - 7'(count_q) - {1'b0, live};
  assign to_page = 10'd512 - {1'b0, addr_q[11:3]};

  always_comb begin
    burst = 4'd8;
    if (room < 7'd8) begin
      burst = room[3:0];
    end
    if (to_page < 10'(burst)) begin
      burst = to_page[3:0];
    end
    if (left_q < 20'(burst)) begin
      burst = left_q[3:0];
    end
  end

  // beats of the file from a new position on, none where the position lies past the file
  logic [20:0] seek_left;

  assign seek_left = {1'b0, file_beats} - {2'b00, seek_ofs[21:3]};

  assign ask = enable && !seek && !req_q && !room[6] && room >= 7'(DEPTH / 2) && left_q != 20'd0;

  // beats, of which those owed to an old position are dropped
  logic mine;
  logic keep;
  logic push;
  logic [4:0] granted;

  assign mine = rd_valid && rd_id == 4'(LANE);
  assign keep = mine && drop_q == 6'd0;
  assign push = keep && !seek;
  assign granted = {2'b00, len_q} + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      req_q <= 1'b0;
      len_q <= '0;
      urgent_q <= 1'b0;
      stale_q <= 1'b0;
      out_q <= '0;
      drop_q <= '0;
      left_q <= '0;
    end else begin
      // request
      // an abort or a seek takes back a request still waiting, so that it is never issued at a
      // position it was not sized for; a grant decided in the seek's cycle still arrives in the
      // next one, and stale_q marks it for that cycle alone
      if (rd_gnt) begin
        req_q <= 1'b0;
      end else if (abort || seek) begin
        req_q <= 1'b0;
      end else if (ask) begin
        req_q <= 1'b1;
        len_q <= 3'(burst - 4'd1);
        urgent_q <= urgent;
      end
      stale_q <= seek && req_q && !rd_gnt;

      // beats owed
      out_q <= out_q + (rd_gnt ? 6'(granted) : 6'd0) - (mine ? 6'd1 : 6'd0);

      // a seek makes every owed beat stale, and a request still waiting for its grant too
      if (seek) begin
        addr_q <= 29'((src_addr + {10'd0, seek_ofs}) >> 3);
        drop_q <= out_q - (mine ? 6'd1 : 6'd0) + (rd_gnt ? 6'(granted) : 6'd0);
        left_q <= seek_left[20] ? 20'd0 : seek_left[19:0];
      end else begin
        drop_q <= drop_q - ((mine && drop_q != 6'd0) ? 6'd1 : 6'd0)
                         + ((rd_gnt && stale_q) ? 6'(granted) : 6'd0);
        if (rd_gnt && !stale_q) begin
          addr_q <= addr_q + 29'(granted);
          left_q <= left_q - 20'(granted);
        end
      end
    end
  end

  assign rd_req = req_q;
  assign rd_addr = addr_q;
  assign rd_len = len_q;
  assign rd_urgent = urgent_q;

  // beat store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_q <= '0;
      wr_q <= '0;
      rd_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        fifo_q[wr_q] <= {rd_err, rd_data};
      end
      if (seek) begin
        wr_q <= '0;
        rd_q <= '0;
        count_q <= '0;
      end else begin
        if (push) begin
          wr_q <= wr_q + 1'b1;
        end
        if (pop) begin
          rd_q <= rd_q + 1'b1;
        end
        count_q <= count_q + (push ? CNT_W'(1) : '0) - (pop ? CNT_W'(1) : '0);
      end
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = fifo_q[rd_q][63:0];
  assign head_err = fifo_q[rd_q][64];

endmodule
