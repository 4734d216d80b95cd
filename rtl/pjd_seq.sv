module pjd_seq
  import pjd_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // command
  input  logic                    cmd_start,
  input  logic                    cmd_index,
  input  logic                    cmd_decode,
  input  logic [8:0]              win_first,
  input  logic [8:0]              win_count,
  output logic                    busy,
  output logic                    end_event,
  output logic [3:0]              end_error,
  output logic                    indexed,

  // header unit
  output logic                    hdr_start,
  input  logic                    hdr_done,
  input  logic                    hdr_err,
  input  logic [3:0]              hdr_err_code,
  input  geom_t                   geom,
  output logic [3:0]              scan_index,
  input  scan_t                   scan_entry,

  // lane control
  output logic                    index_mode,
  output logic [1:0]              slot_shift,
  output logic [N_LANES-1:0]      load,
  output logic                    load_active,
  output scan_t                   load_scan,
  output logic [1:0]              load_slot,
  output logic                    abort,

  // lane chain
  input  logic [N_LANES-1:0]      lane_done,
  input  logic [N_LANES-1:0]      lane_err,
  input  logic [N_LANES-1:0][3:0] lane_err_code,
  input  tag_t                    exit_tag,
  output tag_t                    entry_tag,
  output logic                    step,

  // row buffer
  output logic                    fill,
  output logic [6:0]              fill_col,
  output logic                    fill_clear,
  input  logic                    entry_ready,
  input  logic                    write_ready,

  // back end
  input  logic                    be_ready,
  input  logic                    be_idle,
  output logic                    be_take,
  output logic                    be_enable,
  input  logic                    wr_err,

  // read master
  input  logic                    rd_idle
);

  localparam int LANE_BITS = $clog2(N_LANES);

  localparam logic [3:0] ERR_WRERR = 4'd9;
  localparam logic [3:0] ERR_NOINDEX = 4'd10;
  localparam logic [3:0] ERR_WINDOW = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SETUP,
    LOAD,
    ROW,
    RUN,
    DRAIN,
    SETTLE
  } state_t;

  state_t               state_q;
  state_t               state_d;
  logic                 busy_q;
  logic                 busy_d;
  logic                 indexed_q;
  logic                 indexed_d;
  logic                 index_q;
  logic                 index_d;
  logic                 decode_q;
  logic                 decode_d;
  logic [3:0]           error_q;
  logic [3:0]           error_d;
  logic                 abort_q;
  logic                 abort_d;
  logic                 end_q;
  logic                 end_d;
  logic                 hdr_start_q;
  logic                 hdr_start_d;
  logic                 hdr_busy_q;
  logic                 hdr_busy_d;
  logic                 be_stop_q;

  logic [1:0]           pass_last_q;
  logic [1:0]           pass_last_d;
  logic [1:0]           slot_shift_q;
  logic [1:0]           slot_shift_d;
  logic [8:0]           row_q;
  logic [8:0]           row_d;
  logic [8:0]           row_end_q;
  logic [8:0]           row_end_d;
  logic [1:0]           crow_q;
  logic [1:0]           crow_d;
  logic [1:0]           pass_q;
  logic [1:0]           pass_d;

  logic [LANE_BITS-1:0] load_lane_q;
  logic [LANE_BITS-1:0] load_lane_d;
  logic                 load_phase_q;
  logic                 load_phase_d;
  logic [3:0]           scan_index_q;
  logic [3:0]           scan_index_d;
  logic [N_LANES-1:0]   load_q;
  logic [N_LANES-1:0]   load_d;
  logic                 load_active_q;
  logic                 load_active_d;
  scan_t                load_scan_q;
  scan_t                load_scan_d;

  tag_t                 tag_q;
  tag_t                 tag_d;
  logic [6:0]           row_last_bx_q;
  logic [6:0]           row_last_bx_d;
  logic [7:0]           row_data_cols_q;
  logic [7:0]           row_data_cols_d;
  logic                 row_pad_q;
  logic                 row_pad_d;
  logic [LANE_BITS-1:0] drain_q;
  logic [LANE_BITS-1:0] drain_d;
  logic                 stream_q;
  logic                 flush_q;
  logic                 flush_d;
  logic                 fill_q;
  logic                 clear_q;

  logic [2:0]           settle_q;

  logic                 fault_q;
  logic [3:0]           fault_code_q;

  // stepping
  logic exit_ok;
  logic entry_ok;

  assign entry_ok = !fill_q || entry_ready;
  assign exit_ok = !exit_tag.valid || (exit_tag.sink_be ? (!decode_q || be_ready) : write_ready);
  assign step = (&lane_done) && ((stream_q && entry_ok && exit_ok) || flush_q);
  assign be_take = step && stream_q && exit_tag.valid && exit_tag.sink_be && decode_q;

  // incoming errors
  logic       fault_d;
  logic [3:0] fault_code_d;

  always_comb begin
    fault_d = 1'b0;
    fault_code_d = 4'd0;
    if (wr_err) begin
      fault_d = 1'b1;
      fault_code_d = ERR_WRERR;
    end
    for (int k = N_LANES - 1; k >= 0; k--) begin
      if (lane_err[k]) begin
        fault_d = 1'b1;
        fault_code_d = lane_err_code[k];
      end
    end
    if (hdr_err && hdr_busy_q) begin
      fault_d = 1'b1;
      fault_code_d = hdr_err_code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q <= 1'b0;
      fault_code_q <= 4'd0;
    end else begin
      fault_q <= fault_d;
      fault_code_q <= fault_code_d;
    end
  end

  // quiet engine
  // the last read beats still travel the broadcast stages after the arbiter is idle, so the
  // engine counts as idle only after eight quiet cycles
  logic quiet;

  assign quiet = be_idle && rd_idle && !hdr_busy_q && !flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 3'd0;
    end else if (state_q != SETTLE || !quiet) begin
      settle_q <= 3'd0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  // geometry of the command
  logic [1:0] crow_last;
  logic [1:0] comp;
  logic [7:0] block_row;
  logic       rows_done;
  logic [1:0] pass_last_new;
  logic [1:0] slot_shift_new;
  logic [9:0] window_end;
  logic       window_bad;

  assign crow_last = geom.yuv420 ? 2'd3 : 2'd2;
  assign rows_done = (crow_q == crow_last) && (row_q == row_end_q);

  always_comb begin
    if (!geom.yuv420) begin
      comp = crow_q;
      block_row = row_q[7:0];
    end else if (crow_q[1]) begin
      comp = {1'b0, crow_q[0]} + 2'd1;
      block_row = row_q[7:0];
    end else begin
      comp = 2'd0;
      block_row = {row_q[6:0], crow_q[0]};
    end
  end

  // sizes of the current component
  logic [7:0] comp_tile_cols;
  logic [7:0] comp_data_cols;
  logic [8:0] comp_data_rows;

  always_comb begin
    unique case (comp)
      2'd0: begin
        comp_tile_cols = geom.tile_cols[0];
        comp_data_cols = geom.data_cols[0];
        comp_data_rows = geom.data_rows[0];
      end
      2'd1: begin
        comp_tile_cols = geom.tile_cols[1];
        comp_data_cols = geom.data_cols[1];
        comp_data_rows = geom.data_rows[1];
      end
      default: begin
        comp_tile_cols = geom.tile_cols[2];
        comp_data_cols = geom.data_cols[2];
        comp_data_rows = geom.data_rows[2];
      end
    endcase
  end

  // the header unit rejects a file without scans
  assign pass_last_new = 2'((geom.scans - 5'd1) >> LANE_BITS);
  assign slot_shift_new = {pass_last_new[1], pass_last_new[0] && !pass_last_new[1]};
  assign window_end = {1'b0, win_first} + {1'b0, win_count};
  assign window_bad = (win_count == 9'd0) || (window_end > {1'b0, geom.mcu_rows});

  // lane load
  logic [LANE_BITS+1:0] load_number;

  assign load_number = {pass_q, load_lane_q};

  // command sequence
  always_comb begin
    state_d = state_q;
    busy_d = busy_q;
    indexed_d = indexed_q;
    index_d = index_q;
    decode_d = decode_q;
    error_d = error_q;
    abort_d = abort_q;
    end_d = 1'b0;
    hdr_start_d = 1'b0;
    hdr_busy_d = hdr_busy_q && !hdr_done && !hdr_err && !abort_q;
    pass_last_d = pass_last_q;
    slot_shift_d = slot_shift_q;
    row_d = row_q;
    row_end_d = row_end_q;
    crow_d = crow_q;
    pass_d = pass_q;
    load_lane_d = load_lane_q;
    load_phase_d = load_phase_q;
    scan_index_d = scan_index_q;
    load_d = '0;
    load_active_d = load_active_q;
    load_scan_d = load_scan_q;
    tag_d = tag_q;
    row_last_bx_d = row_last_bx_q;
    row_data_cols_d = row_data_cols_q;
    row_pad_d = row_pad_q;
    drain_d = drain_q;
    flush_d = flush_q;

    case (state_q)
      IDLE: begin
        if (cmd_start) begin
          busy_d = 1'b1;
          index_d = cmd_index;
          decode_d = cmd_decode;
          error_d = 4'd0;
          abort_d = 1'b0;
          if (cmd_index) begin
            indexed_d = 1'b0;
          end
          if (!cmd_index && !indexed_q) begin
            error_d = ERR_NOINDEX;
            abort_d = 1'b1;
            state_d = SETTLE;
          end else begin
            hdr_start_d = 1'b1;
            hdr_busy_d = 1'b1;
            state_d = HEADER;
          end
        end
      end

      HEADER: begin
        if (hdr_done) begin
          state_d = SETUP;
        end
      end

      SETUP: begin
        pass_last_d = pass_last_new;
        slot_shift_d = slot_shift_new;
        crow_d = 2'd0;
        pass_d = 2'd0;
        load_lane_d = '0;
        load_phase_d = 1'b0;
        if (index_q) begin
          row_d = 9'd0;
          row_end_d = geom.mcu_rows - 9'd1;
        end else begin
          row_d = win_first;
          row_end_d = window_end[8:0] - 9'd1;
        end
        if (!index_q && window_bad) begin
          error_d = ERR_WINDOW;
          abort_d = 1'b1;
          indexed_d = 1'b0;
          state_d = SETTLE;
        end else begin
          state_d = LOAD;
        end
      end

      // one lane every two cycles
      LOAD: begin
        load_phase_d = !load_phase_q;
        if (!load_phase_q) begin
          scan_index_d = load_number[3:0];
        end else begin
          load_scan_d = scan_entry;
          load_active_d = {2'b00, load_number} < {2'b00, geom.scans};
          load_d[load_lane_q] = 1'b1;
          load_lane_d = load_lane_q + 1'b1;
          if (load_lane_q == LANE_BITS'(N_LANES - 1)) begin
            state_d = ROW;
          end
        end
      end

      ROW: begin
        row_last_bx_d = 7'(comp_tile_cols - 8'd1);
        row_data_cols_d = comp_data_cols;
        row_pad_d = {1'b0, block_row} >= comp_data_rows;
        tag_d.valid = 1'b1;
        tag_d.pad = row_pad_d;
        tag_d.first = 1'b1;
        tag_d.last = comp_tile_cols == 8'd1;
        tag_d.sink_be = pass_q == pass_last_q;
        tag_d.comp = comp;
        tag_d.bx = 7'd0;
        tag_d.by = block_row;
        state_d = RUN;
      end

      RUN: begin
        if (step) begin
          tag_d.first = 1'b0;
          tag_d.bx = tag_q.bx + 7'd1;
          tag_d.last = tag_d.bx == row_last_bx_q;
          tag_d.pad = row_pad_q || ({1'b0, tag_d.bx} >= row_data_cols_q);
          if (tag_q.last) begin
            tag_d.valid = 1'b0;
            if (pass_last_q == 2'd0 && !rows_done) begin
              if (crow_q == crow_last) begin
                crow_d = 2'd0;
                row_d = row_q + 9'd1;
              end else begin
                crow_d = crow_q + 2'd1;
              end
              state_d = ROW;
            end else begin
              drain_d = '0;
              state_d = DRAIN;
            end
          end
        end
      end

      DRAIN: begin
        if (step) begin
          drain_d = drain_q + 1'b1;
          if (drain_q == LANE_BITS'(N_LANES - 1)) begin
            load_lane_d = '0;
            load_phase_d = 1'b0;
            if (pass_q != pass_last_q) begin
              pass_d = pass_q + 2'd1;
              state_d = LOAD;
            end else if (rows_done) begin
              state_d = SETTLE;
            end else begin
              pass_d = 2'd0;
              if (crow_q == crow_last) begin
                crow_d = 2'd0;
                row_d = row_q + 9'd1;
              end else begin
                crow_d = crow_q + 2'd1;
              end
              state_d = LOAD;
            end
          end
        end
      end

      // after an abort, bubbles push the stale tiles out and nothing takes them, because an
      // aborted lane keeps its tag
      SETTLE: begin
        if (flush_q && step) begin
          drain_d = drain_q + 1'b1;
          if (drain_q == LANE_BITS'(N_LANES - 1)) begin
            flush_d = 1'b0;
          end
        end
        if (settle_q == 3'd7) begin
          end_d = 1'b1;
          busy_d = 1'b0;
          abort_d = 1'b0;
          if (index_q && error_q == 4'd0) begin
            indexed_d = 1'b1;
          end
          state_d = IDLE;
        end
      end
    endcase

    // first error stops the command
    if (fault_q && busy_q && error_q == 4'd0) begin
      busy_d = 1'b1;
      end_d = 1'b0;
      error_d = fault_code_q;
      abort_d = 1'b1;
      indexed_d = 1'b0;
      tag_d.valid = 1'b0;
      load_d = '0;
      drain_d = '0;
      flush_d = 1'b1;
      state_d = SETTLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      indexed_q <= 1'b0;
      index_q <= 1'b0;
      decode_q <= 1'b0;
      error_q <= 4'd0;
      abort_q <= 1'b0;
      end_q <= 1'b0;
      hdr_start_q <= 1'b0;
      hdr_busy_q <= 1'b0;
      pass_last_q <= 2'd0;
      slot_shift_q <= 2'd0;
      row_q <= 9'd0;
      row_end_q <= 9'd0;
      crow_q <= 2'd0;
      pass_q <= 2'd0;
      load_lane_q <= '0;
      load_phase_q <= 1'b0;
      scan_index_q <= 4'd0;
      load_q <= '0;
      load_active_q <= 1'b0;
      load_scan_q <= '0;
      tag_q <= '0;
      row_last_bx_q <= 7'd0;
      row_data_cols_q <= 8'd0;
      row_pad_q <= 1'b0;
      drain_q <= '0;
      stream_q <= 1'b0;
      flush_q <= 1'b0;
      fill_q <= 1'b0;
      clear_q <= 1'b0;
      be_stop_q <= 1'b0;
    end else begin
      state_q <= state_d;
      busy_q <= busy_d;
      indexed_q <= indexed_d;
      index_q <= index_d;
      decode_q <= decode_d;
      error_q <= error_d;
      abort_q <= abort_d;
      end_q <= end_d;
      hdr_start_q <= hdr_start_d;
      hdr_busy_q <= hdr_busy_d;
      pass_last_q <= pass_last_d;
      slot_shift_q <= slot_shift_d;
      row_q <= row_d;
      row_end_q <= row_end_d;
      crow_q <= crow_d;
      pass_q <= pass_d;
      load_lane_q <= load_lane_d;
      load_phase_q <= load_phase_d;
      scan_index_q <= scan_index_d;
      load_q <= load_d;
      load_active_q <= load_active_d;
      load_scan_q <= load_scan_d;
      tag_q <= tag_d;
      row_last_bx_q <= row_last_bx_d;
      row_data_cols_q <= row_data_cols_d;
      row_pad_q <= row_pad_d;
      drain_q <= drain_d;
      stream_q <= (state_d == RUN) || (state_d == DRAIN);
      flush_q <= flush_d;
      fill_q <= tag_d.valid && (pass_d != 2'd0);
      clear_q <= (state_d == LOAD) && (pass_d == 2'd0);
      be_stop_q <= busy_d && index_d && !decode_d;
    end
  end

  // outputs
  assign busy = busy_q;
  assign end_event = end_q;
  assign end_error = error_q;
  assign indexed = indexed_q;
  assign hdr_start = hdr_start_q;
  assign scan_index = scan_index_q;
  assign index_mode = index_q;
  assign slot_shift = slot_shift_q;
  assign load = load_q;
  assign load_active = load_active_q;
  assign load_scan = load_scan_q;
  assign load_slot = pass_q;
  assign abort = abort_q;
  assign entry_tag = tag_q;
  assign fill = fill_q;
  assign fill_col = tag_q.bx;
  assign fill_clear = clear_q;
  assign be_enable = !be_stop_q;

endmodule
