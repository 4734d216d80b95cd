module pjd_lane
  import pjd_pkg::*;
#(
  parameter int LANE = 0,
  parameter int N_LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  geom_t             geom,
  input  logic              index_mode,
  input  logic [1:0]        slot_shift,
  input  logic [31:0]       src_addr,
  input  logic [19:0]       file_beats,

  input  logic              load,
  input  logic              load_active,
  input  scan_t             load_scan,
  input  logic [1:0]        load_slot,

  input  logic              step,
  input  logic [TILE_W-1:0] tile_in,
  input  tag_t              tag_in,
  output logic [TILE_W-1:0] tile_out,
  output tag_t              tag_out,
  output logic              done,

  output logic              rd_req,
  output logic [31:3]       rd_addr,
  output logic [2:0]        rd_len,
  output logic              rd_urgent,
  input  logic              rd_gnt,
  input  logic [63:0]       rd_data,
  input  logic              rd_valid,
  input  logic [3:0]        rd_id,
  input  logic              rd_last,
  input  logic              rd_err,

  output logic              err,
  output logic [3:0]        err_code,
  input  logic              abort
);

  localparam logic [3:0] ERR_HUFF = 4'd6;
  localparam logic [3:0] ERR_RDERR = 4'd8;

  // scan
  logic                  active_q;
  logic [2:0]            comps_q;
  logic [5:0]            ss_q;
  logic [5:0]            se_q;
  logic [3:0]            al_q;
  logic [OFS_W-1:0]      data_ofs_q;
  logic [2:0][OFS_W-1:0] dht_ofs_q;
  logic [1:0]            slot_q;

  // scan kind, decoded at the load
  logic dc;
  logic refine;
  logic mixed;

  logic [2:0] kind_q;

  assign {mixed, refine, dc} = kind_q;

  // the scan's band of coefficients, fixed for the pass
  logic [63:0] band_q;

  // tile and hand-off
  tag_t        tag_q;
  logic        done_q;
  logic        busy_q;
  logic        fresh_q;
  logic        keep_q;
  logic        begun_q;
  logic        halted_q;
  logic        streaming_q;
  logic        urgent_q;
  logic [3:1][5:0] hist_bases_q;

  // stream position: at the start of row row_q, or inside it
  logic        at_start_q;
  logic [8:0]  row_q;

  // interleaved walk: MCU, component, block within the component
  logic [6:0]  walk_m_q;
  logic [1:0]  walk_c_q;
  logic [1:0]  walk_sub_q;

  typedef enum logic [2:0] {
    SEEK_IDLE,
    SEEK_READ,
    SEEK_WAIT,
    SEEK_DATA,
    SEEK_GO,
    SEEK_SETTLE
  } seek_t;

  seek_t       seek_q;
  logic [8:0]  seek_row_q;
  ckpt_t       seek_word_q;

  typedef enum logic {
    SAVE_IDLE,
    SAVE_WRITE
  } save_t;

  save_t       save_q;
  logic [8:0]  save_row_q;

  // units
  logic              fetch_seek;
  logic [OFS_W-1:0]  fetch_ofs;
  logic              fetch_on;
  logic              head_valid;
  logic [63:0]       head_data;
  logic              head_err;
  logic              pop;

  logic              bits_seek;
  logic [2:0]        bits_bit;
  logic              bits_skip;
  logic              bits_raw;
  logic [127:0]      win;
  logic [15:0]       code;
  logic [7:0]        avail;
  logic              ended;
  logic              aligned;
  logic [6:0]        consume;
  logic [OFS_W-1:0]  pos_ofs;
  logic [2:0]        pos_bit;
  logic              pos_skip;
  logic              fault;

  logic              huff_start;
  logic              huff_busy;
  logic              huff_bad;
  logic              huff_seek;
  logic [OFS_W-1:0]  huff_ofs;
  logic              huff_take;
  logic              hit;
  logic [4:0]        code_len;
  logic [7:0]        value;

  logic              dec_start;
  logic [1:0]        dec_slot;
  logic              dec_keep;
  logic              dec_halt;
  logic              state_load;
  logic [35:0]       state_in;
  logic [35:0]       state_out;
  logic [6:0]        dec_consume;
  logic [63:0]       live;
  logic [63:0]       write;
  logic [11:0]       write_value;
  logic [11:0]       write_dc;
  logic [63:0]       refine_bits;
  logic              dec_busy;
  logic              finishing;
  logic              block_end;
  logic              dec_bad;

  logic [63:0][11:0] tile;

  // history of the tile in the scan's band
  logic [63:0] hist;

  assign hist = live & band_q;

  // coverage of the arriving tile
  logic [3:0] comps_any;
  logic       in_covered;

  assign comps_any = {1'b0, comps_q};
  assign in_covered = active_q && tag_in.valid && comps_any[tag_in.comp] && (mixed || !tag_in.pad);

  // interleaved walk
  logic [1:0] first_comp;
  logic [1:0] last_comp;
  logic [1:0] next_comp;
  logic [1:0] walk_subs;
  logic       walk_row_end;
  logic [6:0] walk_m_next;
  logic [1:0] walk_c_next;
  logic [1:0] walk_sub_next;

  assign first_comp = comps_q[0] ? 2'd0 : (comps_q[1] ? 2'd1 : 2'd2);
  assign last_comp = comps_q[2] ? 2'd2 : (comps_q[1] ? 2'd1 : 2'd0);
  assign next_comp = (walk_c_q == 2'd0 && comps_q[1]) ? 2'd1 : 2'd2;
  assign walk_subs = (geom.yuv420 && walk_c_q == 2'd0) ? 2'd3 : 2'd0;
  assign walk_row_end = walk_m_q == 7'(geom.mcu_cols - 8'd1) && walk_c_q == last_comp && walk_sub_q == walk_subs;

  always_comb begin
    walk_m_next = walk_m_q;
    walk_c_next = walk_c_q;
    walk_sub_next = walk_sub_q + 2'd1;
    if (walk_sub_q == walk_subs) begin
      walk_sub_next = 2'd0;
      if (walk_c_q == last_comp) begin
        walk_c_next = first_comp;
        walk_m_next = walk_row_end ? 7'd0 : walk_m_q + 7'd1;
      end else begin
        walk_c_next = next_comp;
      end
    end
  end

  // the block that ends now
  logic       row_end;
  logic [8:0] row_now;
  logic [8:0] rows;
  logic       save_now;
  logic       restart_now;
  logic [3:0][7:0] data_cols;
  logic [3:0][8:0] data_rows;

  assign data_cols = {8'd0, geom.data_cols};
  assign data_rows = {9'd0, geom.data_rows};
  assign row_end = mixed ? walk_row_end : tag_q.bx == 7'(data_cols[tag_q.comp] - 8'd1);
  assign row_now = mixed ? row_q : {1'b0, tag_q.by};
  assign rows = mixed ? geom.mcu_rows : data_rows[tag_q.comp];
  assign save_now = block_end && row_end && index_mode && row_now + 9'd1 < rows;
  // an interleaved DC lane rewinds to the MCU row's start once a component row ends inside it
  assign restart_now = block_end && keep_q && mixed && tag_q.last && !row_end;

  // the tile the next block serves, the arriving one at a step, and the stream and walk
  // as they stand after the block that ends now
  tag_t       next_tag;
  logic [8:0] next_row;
  logic       next_busy;
  logic       mid_start;
  logic [8:0] mid_row;
  logic [6:0] mid_m;
  logic [1:0] mid_c;
  logic [1:0] mid_sub;
  logic [6:0] target_m;
  logic [1:0] target_sub;
  logic       row_first;
  logic       need_seek;
  logic       dec_free;

  assign next_tag = step ? tag_in : tag_q;
  assign next_busy = step ? in_covered : (busy_q && !(block_end && keep_q));
  assign mid_start = (block_end && row_end) ? 1'b1 : at_start_q;
  assign mid_row = (block_end && row_end) ? row_now + 9'd1 : row_q;
  assign mid_m = block_end ? walk_m_next : walk_m_q;
  assign mid_c = block_end ? walk_c_next : walk_c_q;
  assign mid_sub = block_end ? walk_sub_next : walk_sub_q;

  // scan row of a tile: its block row, or its MCU row in an interleaved scan
  assign next_row = (mixed && geom.yuv420 && next_tag.comp == 2'd0) ? {2'b00, next_tag.by[7:1]} : {1'b0, next_tag.by};

  assign target_m = (geom.yuv420 && next_tag.comp == 2'd0) ? {1'b0, next_tag.bx[6:1]} : next_tag.bx;
  assign target_sub = (geom.yuv420 && next_tag.comp == 2'd0) ? {next_tag.by[0], next_tag.bx[0]} : 2'd0;
  assign row_first = next_tag.bx == 7'd0;
  // a row's first tile seeks, unless the stream stands at the start of that row already
  assign need_seek = row_first && !(step ? 1'b0 : begun_q) && !(mid_start && mid_row == next_row);
  assign dec_free = !dec_busy || block_end;

  logic go;
  logic seek_start;

  // a checkpoint is written in the cycle after its block ends, before the next block moves the
  // stream. decoding carries on meanwhile, and only a seek waits, since it reads the same SRAM
  assign go = next_busy && dec_free && !halted_q && !huff_busy && seek_q == SEEK_IDLE && !restart_now;
  assign dec_start = go && !need_seek;
  assign seek_start = (go && need_seek && save_q == SAVE_IDLE && !save_now) || restart_now;
  assign dec_slot = mixed ? mid_c : next_tag.comp;
  assign dec_keep = !mixed || (mid_m == target_m && mid_c == next_tag.comp && mid_sub == target_sub);

  // checkpoint memory
  logic [8:0]  slot_base;
  logic [8:0]  ram_addr;
  logic        ram_en;
  logic        ram_we;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  ckpt_t       save_word;

  assign slot_base = 9'({slot_q, 9'd0} >> slot_shift);
  assign ram_en = seek_q == SEEK_READ || save_q == SAVE_WRITE;
  assign ram_we = save_q == SAVE_WRITE;
  assign ram_addr = slot_base + (ram_we ? save_row_q : seek_row_q);

  always_comb begin
    save_word = '0;
    save_word.byte_ofs = pos_ofs;
    save_word.bit_ofs = pos_bit;
    save_word.skip_zero = pos_skip;
    save_word.state = state_out;
  end

  assign ram_wdata = save_word;

  pjd_sram_512x64 u_ckpt (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // control
  logic huff_was_busy_q;
  logic huff_done;

  assign huff_done = huff_was_busy_q && !huff_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      comps_q <= '0;
      ss_q <= '0;
      se_q <= '0;
      al_q <= '0;
      data_ofs_q <= '0;
      dht_ofs_q <= '0;
      slot_q <= '0;
      kind_q <= '0;
      band_q <= '0;
      tag_q <= '0;
      busy_q <= 1'b0;
      fresh_q <= 1'b0;
      keep_q <= 1'b0;
      begun_q <= 1'b0;
      halted_q <= 1'b0;
      streaming_q <= 1'b0;
      urgent_q <= 1'b0;
      hist_bases_q <= '0;
      at_start_q <= 1'b0;
      row_q <= '0;
      walk_m_q <= '0;
      walk_c_q <= '0;
      walk_sub_q <= '0;
      seek_q <= SEEK_IDLE;
      seek_row_q <= '0;
      seek_word_q <= '0;
      save_q <= SAVE_IDLE;
      save_row_q <= '0;
      huff_was_busy_q <= 1'b0;
    end else begin
      huff_was_busy_q <= huff_busy;
      fresh_q <= step;
      // history counts below each block of 16 coefficients
      if (fresh_q) begin
        hist_bases_q[1] <= 6'($countones(hist[15:0]));
        hist_bases_q[2] <= 6'($countones(hist[31:0]));
        hist_bases_q[3] <= 6'($countones(hist[47:0]));
      end

      // blocks
      if (block_end) begin
        if (row_end) begin
          at_start_q <= 1'b1;
          row_q <= row_now + 9'd1;
        end
        if (mixed) begin
          walk_m_q <= walk_m_next;
          walk_c_q <= walk_c_next;
          walk_sub_q <= walk_sub_next;
        end
      end
      if (block_end && keep_q) begin
        busy_q <= 1'b0;
      end
      if (dec_start) begin
        keep_q <= dec_keep;
        begun_q <= 1'b1;
        at_start_q <= 1'b0;
        urgent_q <= 1'b0;
      end

      // stream seek, from the scan start or a checkpoint
      unique case (seek_q)
        SEEK_IDLE: begin
          if (huff_done && !huff_bad && index_mode && slot_q == 2'd0 && !busy_q && !step) begin
            seek_row_q <= '0;
            seek_word_q <= '0;
            seek_word_q.byte_ofs <= data_ofs_q;
            seek_q <= SEEK_GO;
          end else if (seek_start) begin
            seek_row_q <= restart_now ? row_q : next_row;
            urgent_q <= restart_now;
            if ((restart_now ? row_q : next_row) == 9'd0) begin
              seek_word_q <= '0;
              seek_word_q.byte_ofs <= data_ofs_q;
              seek_q <= SEEK_GO;
            end else begin
              seek_q <= SEEK_READ;
            end
          end
        end
        SEEK_READ: seek_q <= SEEK_WAIT;
        SEEK_WAIT: seek_q <= SEEK_DATA;
        SEEK_DATA: begin
          seek_word_q <= ram_rdata;
          seek_q <= SEEK_GO;
        end
        SEEK_SETTLE: seek_q <= SEEK_IDLE;
        SEEK_GO: begin
          seek_q <= SEEK_SETTLE;
          at_start_q <= 1'b1;
          row_q <= seek_row_q;
          streaming_q <= 1'b1;
          walk_m_q <= '0;
          walk_c_q <= first_comp;
          walk_sub_q <= '0;
        end
        default: seek_q <= SEEK_IDLE;
      endcase

      // checkpoint save
      if (save_now) begin
        save_row_q <= row_now + 9'd1;
        save_q <= SAVE_WRITE;
      end else begin
        save_q <= SAVE_IDLE;
      end

      if (huff_seek) begin
        streaming_q <= 1'b1;
      end

      // step
      if (step) begin
        tag_q <= tag_in;
        begun_q <= dec_start;
        busy_q <= in_covered;
      end

      // errors stop the lane until the command is aborted
      if (huff_bad || dec_bad || fault) begin
        halted_q <= 1'b1;
      end

      // new scan
      if (load) begin
        active_q <= load_active;
        comps_q <= load_scan.comps;
        ss_q <= load_scan.ss;
        se_q <= load_scan.se;
        al_q <= load_scan.al;
        data_ofs_q <= load_scan.data_ofs;
        dht_ofs_q <= load_scan.dht_ofs;
        slot_q <= load_slot;
        kind_q <= {load_scan.ss == 6'd0 && load_scan.comps != 3'b001 && load_scan.comps != 3'b010
                     && load_scan.comps != 3'b100,
                   load_scan.ah != 4'd0,
                   load_scan.ss == 6'd0};
        band_q <= (64'hFFFF_FFFF_FFFF_FFFF << load_scan.ss) & (64'hFFFF_FFFF_FFFF_FFFF >> (6'd63 - load_scan.se));
        busy_q <= 1'b0;
        halted_q <= 1'b0;
        streaming_q <= 1'b0;
        urgent_q <= 1'b0;
        at_start_q <= 1'b0;
        seek_q <= SEEK_IDLE;
        save_q <= SAVE_IDLE;
      end
      if (abort) begin
        active_q <= 1'b0;
        busy_q <= 1'b0;
        halted_q <= 1'b0;
        streaming_q <= 1'b0;
        urgent_q <= 1'b0;
        at_start_q <= 1'b0;
        seek_q <= SEEK_IDLE;
        save_q <= SAVE_IDLE;
      end
    end
  end

  // the last symbol's lookup decides done late in the cycle, so it enters behind every other cause
  logic done_forced;
  logic done_held;

  always_comb begin
    done_forced = 1'b1;
    done_held = 1'b1;
    if (abort) begin
      done_held = 1'b1;
    end else if (load) begin
      done_held = !(load_active && !(load_scan.ss == 6'd0 && load_scan.ah != 4'd0));
    end else if (step) begin
      done_held = !in_covered;
    end else if (huff_done && !huff_bad) begin
      done_held = !busy_q;
    end else begin
      done_forced = 1'b0;
      done_held = done_q || (block_end && keep_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b1;
    end else begin
      done_q <= done_held || (finishing && !done_forced);
    end
  end

  // errors
  logic       err_q;
  logic [3:0] err_code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= 1'b0;
      err_code_q <= '0;
    end else begin
      err_q <= !halted_q && (huff_bad || dec_bad || fault);
      err_code_q <= fault ? ERR_RDERR : ERR_HUFF;
    end
  end

  assign err = err_q;
  assign err_code = err_code_q;

  // read path
  assign huff_start = load && load_active && !(load_scan.ss == 6'd0 && load_scan.ah != 4'd0);
  assign state_load = seek_q == SEEK_GO;
  assign state_in = seek_word_q.state;

  // seeks reach the read path a cycle after they are asked for
  logic             move_q;
  logic             move_raw_q;
  logic [2:0]       move_bit_q;
  logic             move_skip_q;
  logic [OFS_W-1:0] move_ofs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_q <= 1'b0;
      move_raw_q <= 1'b0;
      move_bit_q <= '0;
      move_skip_q <= 1'b0;
      move_ofs_q <= '0;
    end else begin
      move_q <= load || abort || huff_seek || seek_q == SEEK_GO;
      move_raw_q <= huff_seek;
      move_bit_q <= (seek_q == SEEK_GO) ? seek_word_q.bit_ofs : 3'd0;
      move_skip_q <= seek_q == SEEK_GO && seek_word_q.skip_zero;
      move_ofs_q <= huff_seek ? huff_ofs : seek_word_q.byte_ofs;
    end
  end

  assign bits_seek = move_q;
  assign bits_raw = move_raw_q;
  assign bits_bit = move_bit_q;
  assign bits_skip = move_skip_q;
  assign fetch_seek = move_q;
  assign fetch_ofs = move_ofs_q;
  assign fetch_on = streaming_q && !ended && !halted_q && active_q;
  assign consume = huff_take ? 7'd8 : dec_consume;

  pjd_lane_fetch #(
    .LANE (LANE)
  ) u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_addr   (src_addr),
    .file_beats (file_beats),
    .seek       (fetch_seek),
    .seek_ofs   (fetch_ofs),
    .enable     (fetch_on),
    .urgent     (urgent_q),
    .abort      (abort),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_len     (rd_len),
    .rd_urgent  (rd_urgent),
    .rd_gnt     (rd_gnt),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .rd_id      (rd_id),
    .rd_err     (rd_err),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_err   (head_err),
    .pop        (pop)
  );

  pjd_lane_bits u_bits (
    .clk         (clk),
    .rst_n       (rst_n),
    .seek        (bits_seek),
    .seek_ofs    (fetch_ofs),
    .seek_bit    (bits_bit),
    .seek_skip   (bits_skip),
    .seek_raw    (bits_raw),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_err    (head_err),
    .pop         (pop),
    .win         (win),
    .code        (code),
    .avail       (avail),
    .ended       (ended),
    .aligned     (aligned),
    .consume     (consume),
    .pos_ofs     (pos_ofs),
    .pos_bit     (pos_bit),
    .pos_skip    (pos_skip),
    .fault       (fault)
  );

  pjd_lane_huff u_huff (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (huff_start),
    .stop        (abort || (load && !huff_start)),
    .dc          (load_scan.ss == 6'd0),
    .comps       (load_scan.comps),
    .dht_ofs     (dht_ofs_q),
    .busy        (huff_busy),
    .bad         (huff_bad),
    .seek        (huff_seek),
    .seek_ofs    (huff_ofs),
    .in_byte     (win[127:120]),
    .in_ready    (avail >= 8'd8 && !bits_seek && !huff_seek),
    .take        (huff_take),
    .select      (dec_start),
    .select_slot (dc ? dec_slot : 2'd0),
    .code        (code),
    .hit         (hit),
    .code_len    (code_len),
    .value       (value)
  );

  // decoder, clocked only while it has work
  logic dec_clk;
  logic dec_enable;

  assign dec_enable = busy_q || step || dec_busy || seek_q != SEEK_IDLE || save_q != SAVE_IDLE
                   || load || abort || halted_q;

  pjd_clk_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_enable),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  assign dec_halt = abort || load || huff_bad || dec_bad || fault;

  pjd_lane_decode u_decode (
    .clk         (dec_clk),
    .rst_n       (rst_n),
    .dc          (dc),
    .refine      (refine),
    .ss          (ss_q),
    .se          (se_q),
    .band        (band_q),
    .al          (al_q),
    .start       (dec_start),
    .slot        (dec_slot),
    .keep        (dec_keep),
    .halt        (dec_halt),
    .state_load  (state_load),
    .state_in    (state_in),
    .state_out   (state_out),
    .win         (win),
    .avail       (avail),
    .ended       (ended),
    .aligned     (aligned),
    .consume     (dec_consume),
    .hit         (hit),
    .code_len    (code_len),
    .value       (value),
    .live        (live),
    .hist        (hist),
    .hist_bases  (hist_bases_q),
    .dc_coef     (tile[0]),
    .write       (write),
    .write_value (write_value),
    .write_dc    (write_dc),
    .refine_bits (refine_bits),
    .busy        (dec_busy),
    .finishing   (finishing),
    .block_end   (block_end),
    .bad         (dec_bad)
  );

  pjd_lane_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .tile_in     (tile_in),
    .write       (write),
    .write_value (write_value),
    .write_dc    (write_dc),
    .refine      (refine_bits),
    .al          (al_q),
    .tile        (tile),
    .live        (live),
    .tile_out    (tile_out)
  );

  assign tag_out = tag_q;
  assign done = done_q;

endmodule
