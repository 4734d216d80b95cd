module pjd_header
  import pjd_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         abort,
  input  logic [28:0]  src_addr,
  input  logic [22:0]  src_len,
  output logic [19:0]  file_beats,
  output logic         done,
  output logic         err,
  output logic [3:0]   err_code,

  output logic         rd_req,
  output logic [28:0]  rd_addr,
  output logic [2:0]   rd_len,
  output logic         rd_urgent,
  input  logic         rd_gnt,
  input  logic [63:0]  rd_data,
  input  logic         rd_valid,
  input  logic [3:0]   rd_id,
  input  logic         rd_err,

  output geom_t        geom,
  input  logic [3:0]   scan_idx,
  output scan_t        scan_desc,

  output logic         qt_we,
  output logic [5:0]   qt_addr,
  output logic [63:0]  qt_wdata
);

  localparam logic [3:0] ERR_NO_SOI = 4'd1;
  localparam logic [3:0] ERR_FRAME = 4'd2;
  localparam logic [3:0] ERR_SCANS = 4'd3;
  localparam logic [3:0] ERR_RESTART = 4'd4;
  localparam logic [3:0] ERR_ARITH = 4'd5;
  localparam logic [3:0] ERR_HUFF = 4'd6;
  localparam logic [3:0] ERR_TRUNC = 4'd7;
  localparam logic [3:0] ERR_RDERR = 4'd8;
  localparam logic [3:0] ERR_SCAN = 4'd11;
  localparam logic [3:0] ERR_SIZE = 4'd13;

  localparam logic [22:0] SRC_LEN_MAX = 23'h400000;
  localparam logic [3:0] OWN_ID = 4'(N_LANES);

  typedef enum logic [5:0] {
    IDLE,
    SEEK,
    SOI_FF,
    SOI_D8,
    MARK_FF,
    MARK_CODE,
    LEN_HI,
    LEN_LO,
    SKIP,
    DQT_PT,
    DQT_BODY,
    DHT_TH,
    DHT_CNT,
    DHT_SUM,
    DHT_VAL,
    SOF_P,
    SOF_YH,
    SOF_YL,
    SOF_XH,
    SOF_XL,
    SOF_NF,
    SOF_CID,
    SOF_HV,
    SOF_TQ,
    SOF_CHECK,
    DRI_HI,
    DRI_LO,
    SOS_NS,
    SOS_CS,
    SOS_TD,
    SOS_SS,
    SOS_SE,
    SOS_A,
    SOS_CHECK,
    ENTROPY,
    EOI_CHECK,
    GEOM,
    SIZE_CHECK,
    QT_NEXT,
    QT_PT,
    QT_ENTRY,
    QT_LOW,
    QT_ZERO
  } state_t;

  state_t       state_q;
  state_t       state_d;
  state_t       segment_state_q;
  state_t       segment_state_d;

  // command
  logic [28:0]  src_addr_q;
  logic [22:0]  src_len_q;
  logic [19:0]  file_beats_q;
  logic         loading_q;
  logic [21:0]  seek_ofs_q;

  // fetch
  logic [28:0]  fetch_addr_q;
  logic [19:0]  fetch_left_q;
  logic         rd_req_q;
  logic [2:0]   rd_len_q;
  logic [3:0]   inflight_q;
  logic [3:0]   reserved_q;

  // beat buffer
  logic [3:0][63:0] beat_q;
  logic [1:0]   wr_ptr_q;
  logic [1:0]   rd_ptr_q;
  logic [3:0]   count_q;

  // byte stream
  logic [22:0]  read_pos_q;
  logic [22:0]  pos_q;
  logic [7:0]   byte_q;
  logic         byte_valid_q;

  // segment parse
  logic [7:0]   high_q;
  logic [15:0]  segment_left_q;
  logic [7:0]   remaining_q;
  logic [11:0]  sum_q;
  logic         tc_q;
  logic [1:0]   comp_q;
  logic         in_entropy_q;

  // tables seen so far
  logic [3:0]            dqt_def_q;
  logic [3:0][21:0]      dqt_ofs_q;
  logic [3:0]            dc_def_q;
  logic [3:0][21:0]      dc_ofs_q;
  logic [3:0]            ac_def_q;
  logic [3:0][21:0]      ac_ofs_q;

  // frame
  logic                  sof_seen_q;
  logic [15:0]           height_q;
  logic [15:0]           width_q;
  logic [2:0][7:0]       comp_id_q;
  logic [2:0][7:0]       comp_hv_q;
  logic [2:0][1:0]       comp_tq_q;
  logic [2:0]            seen_q;
  logic [2:0][21:0]      qt_ofs_q;

  // scan being read
  logic [1:0]            ns_q;
  logic [2:0]            comps_q;
  logic [1:0]            current_q;
  logic [2:0][3:0]       td_q;
  logic [3:0]            ta_q;
  logic [7:0]            ss_q;
  logic [7:0]            se_q;
  logic [3:0]            ah_q;
  logic [3:0]            al_q;
  logic [4:0]            scans_q;
  scan_t                 table_q [MAX_SCANS];

  // quantization load
  logic [1:0]            qt_comp_q;
  logic [5:0]            entry_q;
  logic                  pq_q;
  logic [63:0]           word_q;
  logic                  qt_we_q;
  logic [5:0]            qt_addr_q;

  geom_t                 geom_q;
  logic                  done_q;
  logic                  err_q;
  logic [3:0]            err_code_q;

  // byte stream control
  logic        want;
  logic        take;
  logic        rd_end;
  logic        load_byte;
  logic        pop;
  logic        beat_in;
  logic        own_err;
  logic        fetching;
  logic        seek_go;
  logic [63:0] head_beat;
  logic [7:0]  next_byte;

  assign take = want && byte_valid_q;
  assign rd_end = read_pos_q == src_len_q;
  assign fetching = (state_q != IDLE) && (state_q != SEEK);
  assign load_byte = fetching && (!byte_valid_q || take) && (count_q != 4'd0) && !rd_end;
  assign pop = load_byte && (read_pos_q[2:0] == 3'd7);
  assign beat_in = rd_valid && (rd_id == OWN_ID);
  assign own_err = beat_in && rd_err;
  assign seek_go = (state_q == SEEK) && !rd_req_q && !rd_gnt && (inflight_q == 4'd0);
  assign head_beat = beat_q[rd_ptr_q];
  assign next_byte = head_beat[8 * read_pos_q[2:0] +: 8];

  // parse checks
  logic        segment_done;
  logic        remaining_zero;
  logic [15:0] segment_length;
  logic        sof_bad;
  logic [2:0]  cs_match;
  logic [1:0]  cs_comp;
  logic        cs_bad;
  logic        scan_bad;
  logic        dc_first;
  logic        ac_scan;
  logic [2:0]  dc_bad;
  logic        huff_bad;
  logic [2:0]  qt_missing;
  logic        size_bad;
  logic        entry_done;
  logic [15:0] entry_value;

  assign segment_done = segment_left_q == 16'd0;
  assign remaining_zero = remaining_q == 8'd0;
  assign segment_length = {high_q, byte_q};

  assign sof_bad = (height_q == 16'd0) || (height_q > 16'd2048)
                || (width_q == 16'd0) || (width_q > 16'd1024)
                || !((comp_hv_q[0] == 8'h22) || (comp_hv_q[0] == 8'h11))
                || (comp_hv_q[1] != 8'h11) || (comp_hv_q[2] != 8'h11)
                || (comp_id_q[0] == comp_id_q[1]) || (comp_id_q[0] == comp_id_q[2])
                || (comp_id_q[1] == comp_id_q[2]);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cs_match[c] = byte_q == comp_id_q[c];
    end
  end

  assign cs_comp = cs_match[2] ? 2'd2 : cs_match[1] ? 2'd1 : 2'd0;
  assign cs_bad = !(|cs_match)
               || (cs_match[0] && (|comps_q))
               || (cs_match[1] && (|comps_q[2:1]))
               || (cs_match[2] && comps_q[2]);

  assign scan_bad = (ss_q > se_q) || (se_q > 8'd63)
                 || ((ss_q == 8'd0) && (se_q != 8'd0))
                 || ((ss_q != 8'd0) && (ns_q != 2'd1))
                 || (ah_q > 4'd13) || (al_q > 4'd13);
  assign dc_first = (ss_q == 8'd0) && (ah_q == 4'd0);
  assign ac_scan = ss_q != 8'd0;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      dc_bad[c] = comps_q[c] && ((td_q[c] > 4'd3) || !dc_def_q[td_q[c][1:0]]);
      qt_missing[c] = comps_q[c] && !seen_q[c] && !dqt_def_q[comp_tq_q[c]];
    end
  end

  assign huff_bad = (dc_first && (|dc_bad))
                 || (ac_scan && ((ta_q > 4'd3) || !ac_def_q[ta_q[1:0]]));

  // checkpoint rows against the slot size of each scan count
  logic [31:0] slot_too_small;

  for (genvar s = 0; s <= MAX_SCANS; s++) begin : g_slot
    localparam int PASSES = (s + N_LANES - 1) / N_LANES;
    localparam int SLOT_ROWS = 512 >> $clog2(PASSES);
    assign slot_too_small[s] = int'(geom_q.tile_rows[0]) > SLOT_ROWS + 1;
  end

  // no file gets past MAX_SCANS scans
  assign slot_too_small[31:MAX_SCANS+1] = '1;

  assign size_bad = slot_too_small[scans_q];

  // tables of the component being loaded, the fourth for a count that never occurs
  logic [3:0]       qt_seen;
  logic [3:0][21:0] qt_ofs;

  assign qt_seen = {1'b0, seen_q};
  assign qt_ofs = {22'd0, qt_ofs_q};

  // marker walk
  logic       fault;
  logic [3:0] fault_code;
  logic       finish;

  always_comb begin
    state_d = state_q;
    segment_state_d = segment_state_q;
    want = 1'b0;
    fault = 1'b0;
    fault_code = 4'd0;
    finish = 1'b0;
    entry_done = 1'b0;
    entry_value = 16'd0;

    case (state_q)
      IDLE: begin
        if (start) begin
          if ((src_len == 23'd0) || (src_len > SRC_LEN_MAX)) begin
            fault = 1'b1;
            fault_code = ERR_SIZE;
          end else begin
            state_d = SEEK;
          end
        end
      end

      SEEK: begin
        if (seek_go) begin
          state_d = loading_q ? QT_PT : SOI_FF;
        end
      end

      SOI_FF, SOI_D8: begin
        want = 1'b1;
        if (take) begin
          if (byte_q != ((state_q == SOI_FF) ? 8'hFF : 8'hD8)) begin
            fault = 1'b1;
            fault_code = ERR_NO_SOI;
          end else begin
            state_d = (state_q == SOI_FF) ? SOI_D8 : MARK_FF;
          end
        end
      end

      MARK_FF: begin
        want = 1'b1;
        if (take) begin
          if (byte_q == 8'hFF) begin
            state_d = MARK_CODE;
          end else begin
            fault = 1'b1;
            fault_code = ERR_FRAME;
          end
        end
      end

      MARK_CODE: begin
        want = 1'b1;
        if (take) begin
          state_d = LEN_HI;
          case (byte_q)
            8'hFF: state_d = MARK_CODE;
            8'h00: begin
              if (in_entropy_q) begin
                state_d = ENTROPY;
              end else begin
                fault = 1'b1;
                fault_code = ERR_FRAME;
              end
            end
            8'hD9: state_d = EOI_CHECK;
            8'hC4: segment_state_d = DHT_TH;
            8'hDB: segment_state_d = DQT_PT;
            8'hDD: segment_state_d = DRI_HI;
            8'hFE: segment_state_d = SKIP;
            8'hC2: begin
              segment_state_d = SOF_P;
              if (sof_seen_q) begin
                fault = 1'b1;
                fault_code = ERR_FRAME;
              end
            end
            8'hDA: begin
              segment_state_d = SOS_NS;
              if (!sof_seen_q) begin
                fault = 1'b1;
                fault_code = ERR_FRAME;
              end else if (scans_q == 5'(MAX_SCANS)) begin
                fault = 1'b1;
                fault_code = ERR_SCANS;
              end
            end
            8'hC9, 8'hCA, 8'hCB, 8'hCC: begin
              fault = 1'b1;
              fault_code = ERR_ARITH;
            end
            8'hD0, 8'hD1, 8'hD2, 8'hD3, 8'hD4, 8'hD5, 8'hD6, 8'hD7: begin
              fault = 1'b1;
              fault_code = ERR_RESTART;
            end
            default: begin
              if (byte_q[7:4] == 4'hE) begin
                segment_state_d = SKIP;
              end else begin
                fault = 1'b1;
                fault_code = ERR_FRAME;
              end
            end
          endcase
        end
      end

      LEN_HI: begin
        want = 1'b1;
        if (take) begin
          state_d = LEN_LO;
        end
      end

      LEN_LO: begin
        want = 1'b1;
        if (take) begin
          state_d = segment_state_q;
          if ((segment_length < 16'd2)
              || ((segment_state_q == SOF_P) && (segment_length != 16'd17))
              || ((segment_state_q == DRI_HI) && (segment_length != 16'd4))) begin
            fault = 1'b1;
            fault_code = ERR_FRAME;
          end
        end
      end

      SKIP: begin
        if (segment_done) begin
          state_d = MARK_FF;
        end else begin
          want = 1'b1;
        end
      end

      DQT_PT: begin
        if (segment_done) begin
          state_d = MARK_FF;
        end else begin
          want = 1'b1;
          if (take) begin
            state_d = DQT_BODY;
            if ((byte_q[7:4] > 4'd1) || (byte_q[3:0] > 4'd3)) begin
              fault = 1'b1;
              fault_code = ERR_FRAME;
            end
          end
        end
      end

      DQT_BODY: begin
        if (remaining_zero) begin
          state_d = DQT_PT;
        end else if (segment_done) begin
          fault = 1'b1;
          fault_code = ERR_FRAME;
        end else begin
          want = 1'b1;
        end
      end

      DHT_TH: begin
        if (segment_done) begin
          state_d = MARK_FF;
        end else begin
          want = 1'b1;
          if (take) begin
            state_d = DHT_CNT;
            if ((byte_q[7:4] > 4'd1) || (byte_q[3:0] > 4'd3)) begin
              fault = 1'b1;
              fault_code = ERR_HUFF;
            end
          end
        end
      end

      DHT_CNT, DHT_VAL: begin
        if (remaining_zero) begin
          state_d = (state_q == DHT_CNT) ? DHT_SUM : DHT_TH;
        end else if (segment_done) begin
          fault = 1'b1;
          fault_code = ERR_HUFF;
        end else begin
          want = 1'b1;
        end
      end

      DHT_SUM: begin
        state_d = DHT_VAL;
        if (sum_q > (tc_q ? 12'd176 : 12'd16)) begin
          fault = 1'b1;
          fault_code = ERR_HUFF;
        end
      end

      SOF_P: begin
        want = 1'b1;
        if (take) begin
          state_d = SOF_YH;
          if (byte_q != 8'd8) begin
            fault = 1'b1;
            fault_code = ERR_FRAME;
          end
        end
      end

      SOF_YH, SOF_YL, SOF_XH, SOF_XL, SOF_CID, SOF_HV: begin
        want = 1'b1;
        if (take) begin
          state_d = state_t'(state_q + 6'd1);
        end
      end

      SOF_NF: begin
        want = 1'b1;
        if (take) begin
          state_d = SOF_CID;
          if (byte_q != 8'd3) begin
            fault = 1'b1;
            fault_code = ERR_FRAME;
          end
        end
      end

      SOF_TQ: begin
        want = 1'b1;
        if (take) begin
          state_d = (comp_q == 2'd2) ? SOF_CHECK : SOF_CID;
          if (byte_q > 8'd3) begin
            fault = 1'b1;
            fault_code = ERR_FRAME;
          end
        end
      end

      SOF_CHECK: begin
        state_d = MARK_FF;
        if (sof_bad) begin
          fault = 1'b1;
          fault_code = ERR_FRAME;
        end
      end

      DRI_HI: begin
        want = 1'b1;
        if (take) begin
          state_d = DRI_LO;
        end
      end

      DRI_LO: begin
        want = 1'b1;
        if (take) begin
          state_d = MARK_FF;
          if (segment_length != 16'd0) begin
            fault = 1'b1;
            fault_code = ERR_RESTART;
          end
        end
      end

      SOS_NS: begin
        want = 1'b1;
        if (take) begin
          state_d = SOS_CS;
          if ((byte_q == 8'd0) || (byte_q > 8'd3)
              || (segment_left_q != {7'd0, byte_q, 1'b0} + 16'd4)) begin
            fault = 1'b1;
            fault_code = ERR_SCAN;
          end
        end
      end

      SOS_CS: begin
        want = 1'b1;
        if (take) begin
          state_d = SOS_TD;
          if (cs_bad) begin
            fault = 1'b1;
            fault_code = ERR_SCAN;
          end
        end
      end

      SOS_TD: begin
        want = 1'b1;
        if (take) begin
          state_d = (comp_q + 2'd1 == ns_q) ? SOS_SS : SOS_CS;
        end
      end

      SOS_SS, SOS_SE, SOS_A: begin
        want = 1'b1;
        if (take) begin
          state_d = state_t'(state_q + 6'd1);
        end
      end

      SOS_CHECK: begin
        state_d = ENTROPY;
        if (scan_bad) begin
          fault = 1'b1;
          fault_code = ERR_SCAN;
        end else if (huff_bad) begin
          fault = 1'b1;
          fault_code = ERR_HUFF;
        end else if (|qt_missing) begin
          fault = 1'b1;
          fault_code = ERR_SCAN;
        end
      end

      ENTROPY: begin
        want = 1'b1;
        if (take && (byte_q == 8'hFF)) begin
          state_d = MARK_CODE;
        end
      end

      EOI_CHECK: begin
        state_d = GEOM;
        if (!sof_seen_q) begin
          fault = 1'b1;
          fault_code = ERR_FRAME;
        end else if (scans_q == 5'd0) begin
          fault = 1'b1;
          fault_code = ERR_SCANS;
        end
      end

      GEOM: begin
        state_d = SIZE_CHECK;
      end

      SIZE_CHECK: begin
        state_d = QT_NEXT;
        if (size_bad) begin
          fault = 1'b1;
          fault_code = ERR_SIZE;
        end
      end

      QT_NEXT: begin
        state_d = qt_seen[qt_comp_q] ? SEEK : QT_ZERO;
      end

      QT_PT: begin
        want = 1'b1;
        if (take) begin
          state_d = QT_ENTRY;
        end
      end

      QT_ENTRY: begin
        want = 1'b1;
        if (take) begin
          if (pq_q) begin
            state_d = QT_LOW;
          end else begin
            entry_done = 1'b1;
            entry_value = {8'd0, byte_q};
          end
        end
      end

      QT_LOW: begin
        want = 1'b1;
        if (take) begin
          state_d = QT_ENTRY;
          entry_done = 1'b1;
          entry_value = {high_q, byte_q};
        end
      end

      QT_ZERO: begin
        entry_done = 1'b1;
      end

      default: begin
        state_d = IDLE;
      end
    endcase

    if (entry_done && (entry_q == 6'd63)) begin
      if (qt_comp_q == 2'd2) begin
        finish = 1'b1;
        state_d = IDLE;
      end else begin
        state_d = QT_NEXT;
      end
    end

    if (want && !byte_valid_q && rd_end) begin
      fault = 1'b1;
      fault_code = ERR_TRUNC;
    end

    if (own_err && fetching) begin
      fault = 1'b1;
      fault_code = ERR_RDERR;
    end

    if (fault) begin
      state_d = IDLE;
    end

    if (abort) begin
      state_d = IDLE;
      fault = 1'b0;
      finish = 1'b0;
    end
  end

  logic begin_walk;

  assign begin_walk = (state_q == IDLE) && start && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      segment_state_q <= SKIP;
      done_q <= 1'b0;
      err_q <= 1'b0;
      err_code_q <= 4'd0;
    end else begin
      state_q <= state_d;
      segment_state_q <= segment_state_d;
      done_q <= finish;
      err_q <= fault;
      if (fault) begin
        err_code_q <= fault_code;
      end
    end
  end

  // command parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_addr_q <= '0;
      src_len_q <= '0;
      file_beats_q <= '0;
      loading_q <= 1'b0;
      seek_ofs_q <= '0;
    end else begin
      if (begin_walk) begin
        src_addr_q <= src_addr;
        src_len_q <= src_len;
        file_beats_q <= 20'((24'(src_len) + 24'd7) >> 3);
        loading_q <= 1'b0;
        seek_ofs_q <= '0;
      end else if ((state_q == QT_NEXT) && qt_seen[qt_comp_q]) begin
        loading_q <= 1'b1;
        seek_ofs_q <= qt_ofs[qt_comp_q];
      end
    end
  end

  // burst requests
  logic [1:0] room;
  logic [2:0] fetch_len;
  logic [4:0] fetch_need;
  logic       fetch_ask;
  logic       granted;

  assign room = ~fetch_addr_q[1:0];
  assign fetch_len = (fetch_left_q <= 20'(room)) ? 3'(fetch_left_q - 20'd1) : {1'b0, room};
  assign fetch_need = 5'(reserved_q) + 5'(fetch_len);
  assign fetch_ask = fetching && !rd_req_q && (fetch_left_q != 20'd0) && (fetch_need < 5'd4);
  assign granted = rd_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr_q <= '0;
      fetch_left_q <= '0;
      rd_req_q <= 1'b0;
      rd_len_q <= '0;
      inflight_q <= '0;
      reserved_q <= '0;
    end else begin
      if (seek_go) begin
        fetch_addr_q <= src_addr_q + 29'(seek_ofs_q[21:3]);
        fetch_left_q <= file_beats_q - 20'(seek_ofs_q[21:3]);
        reserved_q <= '0;
      end else begin
        if (granted) begin
          fetch_addr_q <= fetch_addr_q + 29'(rd_len_q) + 29'd1;
          fetch_left_q <= fetch_left_q - 20'(rd_len_q) - 20'd1;
        end
        reserved_q <= reserved_q + (granted ? 4'(rd_len_q) + 4'd1 : 4'd0) - 4'(pop);
      end
      inflight_q <= inflight_q + (granted ? 4'(rd_len_q) + 4'd1 : 4'd0) - 4'(beat_in);
      // the request is taken back when the walk stops, and the arbiter's registered grant
      // can still follow one cycle later, so every grant counts
      if (granted || !fetching) begin
        rd_req_q <= 1'b0;
      end else if (fetch_ask) begin
        rd_req_q <= 1'b1;
        rd_len_q <= fetch_len;
      end
    end
  end

  // beat buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (beat_in) begin
        beat_q[wr_ptr_q] <= rd_data;
      end
      if (seek_go) begin
        wr_ptr_q <= '0;
        rd_ptr_q <= '0;
        count_q <= '0;
      end else begin
        wr_ptr_q <= wr_ptr_q + 2'(beat_in);
        rd_ptr_q <= rd_ptr_q + 2'(pop);
        count_q <= count_q + 4'(beat_in) - 4'(pop);
      end
    end
  end

  // byte register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos_q <= '0;
      pos_q <= '0;
      byte_q <= '0;
      byte_valid_q <= 1'b0;
    end else begin
      if (seek_go) begin
        read_pos_q <= 23'(seek_ofs_q);
        pos_q <= 23'(seek_ofs_q);
        byte_valid_q <= 1'b0;
      end else begin
        if (load_byte) begin
          read_pos_q <= read_pos_q + 23'd1;
          byte_q <= next_byte;
          byte_valid_q <= 1'b1;
        end else if (take) begin
          byte_valid_q <= 1'b0;
        end
        if (take) begin
          pos_q <= pos_q + 23'd1;
        end
      end
    end
  end

  // segment fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= '0;
      segment_left_q <= '0;
      remaining_q <= '0;
      sum_q <= '0;
      tc_q <= 1'b0;
      in_entropy_q <= 1'b0;
    end else begin
      if (take && ((state_q == LEN_HI) || (state_q == SOF_YH) || (state_q == SOF_XH)
                   || (state_q == DRI_HI) || (state_q == QT_ENTRY))) begin
        high_q <= byte_q;
      end

      if (take && (state_q == LEN_LO)) begin
        segment_left_q <= segment_length - 16'd2;
      end else if (take && ((state_q == SKIP) || (state_q == DQT_PT) || (state_q == DQT_BODY)
                            || (state_q == DHT_TH) || (state_q == DHT_CNT) || (state_q == DHT_VAL))) begin
        segment_left_q <= segment_left_q - 16'd1;
      end

      if (take && (state_q == DQT_PT)) begin
        remaining_q <= byte_q[4] ? 8'd128 : 8'd64;
      end else if (take && (state_q == DHT_TH)) begin
        remaining_q <= 8'd16;
      end else if (state_q == DHT_SUM) begin
        remaining_q <= sum_q[7:0];
      end else if (take && ((state_q == DQT_BODY) || (state_q == DHT_CNT) || (state_q == DHT_VAL))) begin
        remaining_q <= remaining_q - 8'd1;
      end

      if (take && (state_q == DHT_TH)) begin
        sum_q <= '0;
        tc_q <= byte_q[4];
      end else if (take && (state_q == DHT_CNT)) begin
        sum_q <= sum_q + 12'(byte_q);
      end

      if (begin_walk) begin
        in_entropy_q <= 1'b0;
      end else if (take && (state_q == ENTROPY)) begin
        in_entropy_q <= 1'b1;
      end else if (take && (state_q == MARK_CODE) && (byte_q != 8'hFF) && (byte_q != 8'h00)) begin
        in_entropy_q <= 1'b0;
      end
    end
  end

  // table definitions, by file offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dqt_def_q <= '0;
      dqt_ofs_q <= '0;
      dc_def_q <= '0;
      dc_ofs_q <= '0;
      ac_def_q <= '0;
      ac_ofs_q <= '0;
    end else if (begin_walk) begin
      dqt_def_q <= '0;
      dc_def_q <= '0;
      ac_def_q <= '0;
    end else if (take && (state_q == DQT_PT)) begin
      dqt_def_q[byte_q[1:0]] <= 1'b1;
      dqt_ofs_q[byte_q[1:0]] <= pos_q[21:0];
    end else if (take && (state_q == DHT_TH)) begin
      if (byte_q[4]) begin
        ac_def_q[byte_q[1:0]] <= 1'b1;
        ac_ofs_q[byte_q[1:0]] <= pos_q[21:0];
      end else begin
        dc_def_q[byte_q[1:0]] <= 1'b1;
        dc_ofs_q[byte_q[1:0]] <= pos_q[21:0];
      end
    end
  end

  // frame header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_seen_q <= 1'b0;
      height_q <= '0;
      width_q <= '0;
      comp_id_q <= '0;
      comp_hv_q <= '0;
      comp_tq_q <= '0;
    end else begin
      if (begin_walk) begin
        sof_seen_q <= 1'b0;
      end else if ((state_q == SOF_CHECK) && !sof_bad) begin
        sof_seen_q <= 1'b1;
      end
      if (take) begin
        case (state_q)
          SOF_YL: height_q <= segment_length;
          SOF_XL: width_q <= segment_length;
          SOF_CID: comp_id_q[comp_q] <= byte_q;
          SOF_HV: comp_hv_q[comp_q] <= byte_q;
          SOF_TQ: comp_tq_q[comp_q] <= byte_q[1:0];
          default: ;
        endcase
      end
    end
  end

  // scan header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_q <= '0;
      ns_q <= '0;
      comps_q <= '0;
      current_q <= '0;
      td_q <= '0;
      ta_q <= '0;
      ss_q <= '0;
      se_q <= '0;
      ah_q <= '0;
      al_q <= '0;
    end else if (take) begin
      case (state_q)
        SOF_NF: comp_q <= 2'd0;
        SOF_TQ: comp_q <= comp_q + 2'd1;
        SOS_NS: begin
          ns_q <= byte_q[1:0];
          comp_q <= 2'd0;
          comps_q <= 3'd0;
        end
        SOS_CS: begin
          current_q <= cs_comp;
          comps_q[cs_comp] <= 1'b1;
        end
        SOS_TD: begin
          td_q[current_q] <= byte_q[7:4];
          ta_q <= byte_q[3:0];
          comp_q <= comp_q + 2'd1;
        end
        SOS_SS: ss_q <= byte_q;
        SOS_SE: se_q <= byte_q;
        SOS_A: begin
          ah_q <= byte_q[7:4];
          al_q <= byte_q[3:0];
        end
        default: ;
      endcase
    end
  end

  // scan table entry
  scan_t scan_new;

  always_comb begin
    scan_new.comps = comps_q;
    scan_new.ss = ss_q[5:0];
    scan_new.se = se_q[5:0];
    scan_new.ah = ah_q;
    scan_new.al = al_q;
    scan_new.data_ofs = pos_q[21:0];
    for (int c = 0; c < 3; c++) begin
      scan_new.dht_ofs[c] = (dc_first && comps_q[c]) ? dc_ofs_q[td_q[c][1:0]] : '0;
    end
    if (ac_scan) begin
      scan_new.dht_ofs[0] = ac_ofs_q[ta_q[1:0]];
    end
  end

  logic commit;

  assign commit = (state_q == SOS_CHECK) && !scan_bad && !huff_bad && !(|qt_missing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scans_q <= '0;
      seen_q <= '0;
      qt_ofs_q <= '0;
    end else if (begin_walk) begin
      scans_q <= '0;
      seen_q <= '0;
    end else if (commit) begin
      scans_q <= scans_q + 5'd1;
      for (int c = 0; c < 3; c++) begin
        if (comps_q[c] && !seen_q[c]) begin
          seen_q[c] <= 1'b1;
          qt_ofs_q[c] <= dqt_ofs_q[comp_tq_q[c]];
        end
      end
    end
  end

  // a rejected scan leaves its entry past scans_q, where it is never read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MAX_SCANS; i++) begin
        table_q[i] <= '0;
      end
    end else if (state_q == SOS_CHECK) begin
      table_q[scans_q[3:0]] <= scan_new;
    end
  end

  assign scan_desc = table_q[scan_idx];

  // geometry
  logic [7:0] cols8;
  logic [6:0] cols16;
  logic [8:0] rows8;
  logic [7:0] rows16;
  logic       yuv420;

  assign cols8 = 8'((12'(width_q[10:0]) + 12'd7) >> 3);
  assign cols16 = 7'((12'(width_q[10:0]) + 12'd15) >> 4);
  assign rows8 = 9'((13'(height_q[11:0]) + 13'd7) >> 3);
  assign rows16 = 8'((13'(height_q[11:0]) + 13'd15) >> 4);
  assign yuv420 = comp_hv_q[0] == 8'h22;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_q <= '0;
    end else if (state_q == GEOM) begin
      geom_q.yuv420 <= yuv420;
      geom_q.width <= width_q[10:0];
      geom_q.height <= height_q[11:0];
      geom_q.scans <= scans_q;
      if (yuv420) begin
        geom_q.mcu_cols <= {1'b0, cols16};
        geom_q.mcu_rows <= {1'b0, rows16};
        geom_q.tile_cols <= {{1'b0, cols16}, {1'b0, cols16}, {cols16, 1'b0}};
        geom_q.tile_rows <= {{1'b0, rows16}, {1'b0, rows16}, {rows16, 1'b0}};
        geom_q.data_cols <= {{1'b0, cols16}, {1'b0, cols16}, cols8};
        geom_q.data_rows <= {{1'b0, rows16}, {1'b0, rows16}, rows8};
      end else begin
        geom_q.mcu_cols <= cols8;
        geom_q.mcu_rows <= rows8;
        geom_q.tile_cols <= {cols8, cols8, cols8};
        geom_q.tile_rows <= {rows8, rows8, rows8};
        geom_q.data_cols <= {cols8, cols8, cols8};
        geom_q.data_rows <= {rows8, rows8, rows8};
      end
    end
  end

  // quantization tables into the dequantizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qt_comp_q <= '0;
      entry_q <= '0;
      pq_q <= 1'b0;
      word_q <= '0;
      qt_we_q <= 1'b0;
      qt_addr_q <= '0;
    end else begin
      qt_we_q <= 1'b0;
      if (begin_walk) begin
        qt_comp_q <= 2'd0;
      end else if (state_q == QT_NEXT) begin
        entry_q <= 6'd0;
      end else if (take && (state_q == QT_PT)) begin
        pq_q <= byte_q[4];
      end
      if (entry_done) begin
        word_q <= {entry_value, word_q[63:16]};
        entry_q <= entry_q + 6'd1;
        if (entry_q[1:0] == 2'd3) begin
          qt_we_q <= 1'b1;
          qt_addr_q <= {qt_comp_q, entry_q[5:2]};
        end
        if (entry_q == 6'd63) begin
          qt_comp_q <= qt_comp_q + 2'd1;
        end
      end
    end
  end

  assign done = done_q;
  assign err = err_q;
  assign err_code = err_code_q;

  assign file_beats = file_beats_q;
  assign rd_req = rd_req_q;
  assign rd_addr = fetch_addr_q;
  assign rd_len = rd_len_q;
  assign rd_urgent = 1'b0;

  assign geom = geom_q;

  assign qt_we = qt_we_q;
  assign qt_addr = qt_addr_q;
  assign qt_wdata = word_q;

endmodule
