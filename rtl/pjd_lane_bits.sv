module pjd_lane_bits (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seek,
  input  logic [21:0]  seek_ofs,
  input  logic [2:0]   seek_bit,
  input  logic         seek_skip,
  input  logic         seek_raw,

  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic         head_err,
  output logic         pop,

  output logic [127:0] win,
  output logic [15:0]  code,
  output logic [7:0]   avail,
  output logic         ended,
  output logic         aligned,
  input  logic [6:0]   consume,

  output logic [21:0]  pos_ofs,
  output logic [2:0]   pos_bit,
  output logic         pos_skip,
  output logic         fault
);

  logic [127:0] win_q;
  logic [15:0]  code_q;   // the window's first bits again, for the code lookup alone
  logic [7:0]   avail_q;
  logic [2:0]   byte_q;
  logic         pend_q;
  logic         emit_ff_q;
  logic         stop_q;
  logic         ended_q;
  logic         raw_q;
  logic [2:0]   skip_q;
  logic [2:0]   bit_q;
  logic [15:0]  stuffed_q;
  logic [21:0]  head_q;
  logic [4:0]   adv_q;
  logic         last_q;

  // unstuffed bytes wait a cycle here before they join the window
  logic         stage_valid_q;
  logic [31:0]  stage_q;
  logic [2:0]   stage_count_q;
  logic [3:0]   stage_stuffed_q;
  logic         stage_marker_q;

  logic        join_now;
  logic        stage_free;

  assign join_now = stage_valid_q && (9'd128 - {1'b0, avail_q}) >= {4'd0, stage_count_q, 3'b000};
  assign stage_free = !stage_valid_q || join_now;

  // bytes taken this cycle
  logic [3:0]  left;
  logic [2:0]  take;
  logic [63:0] beat;

  assign left = 4'd8 - {1'b0, byte_q};
  assign beat = head_data >> {byte_q, 3'b000};

  always_comb begin
    take = 3'd4;
    if (left < 4'(take)) begin
      take = left[2:0];
    end
    if (!head_valid || stop_q || !stage_free || seek) begin
      take = 3'd0;
    end
  end

  // unstuffing: an 0xFF waits for the byte after it, which makes it data (0x00) or a marker
  // filled by byte slot, since Yosys turns a computed part-select into a select at a negative
  // index, which Verilator reads wrongly
  logic [3:0][7:0] app;
  logic [3:0]  app_stuffed;
  logic [2:0]  app_count;
  logic        pend_d;
  logic        emit_ff_d;
  logic        marker;

  always_comb begin
    logic [7:0] value;
    app = '0;
    app_stuffed = '0;
    app_count = '0;
    pend_d = pend_q;
    emit_ff_d = emit_ff_q;
    marker = 1'b0;
    for (int i = 0; i < 4; i++) begin
      value = beat[8*i +: 8];
      if (3'(i) < take && !marker) begin
        if (raw_q) begin
          app[2'd3 - app_count[1:0]] = value;
          app_count = app_count + 3'd1;
        end else if (pend_d) begin
          if (value == 8'h00) begin
            if (emit_ff_d) begin
              app[2'd3 - app_count[1:0]] = 8'hFF;
              app_stuffed[app_count[1:0]] = 1'b1;
              app_count = app_count + 3'd1;
            end
            pend_d = 1'b0;
          end else begin
            marker = 1'b1;
          end
        end else if (value == 8'hFF) begin
          pend_d = 1'b1;
          emit_ff_d = 1'b1;
        end else begin
          app[2'd3 - app_count[1:0]] = value;
          app_count = app_count + 3'd1;
        end
      end
    end
  end

  // append the staged bytes at the end of the valid bits
  logic [127:0] joined;
  logic [4:0]   in_bytes;
  logic [15:0]  stuffed_joined;
  logic [5:0]   joined_bits;

  assign joined = win_q | ({stage_q & {32{join_now}}, 96'd0} >> avail_q);
  assign in_bytes = 5'((avail_q + {5'd0, bit_q}) >> 3);
  assign stuffed_joined = stuffed_q | 16'({12'd0, stage_stuffed_q & {4{join_now}}} << in_bytes);
  assign joined_bits = join_now ? {stage_count_q, 3'b000} : 6'd0;

  // consume, and skip the bits of a checkpoint's first byte
  logic [6:0]  amount;
  logic        skipping;
  logic [7:0]  total;
  logic [3:0]  crossed;
  logic [8:0]  remain;
  logic [15:0][4:0] advance;

  assign skipping = skip_q != 3'd0 && avail_q >= 8'd8;
  assign amount = skipping ? {4'd0, skip_q} : consume;
  assign remain = {1'b0, avail_q} + {3'd0, joined_bits} - {2'b00, amount};
  assign total = {5'd0, bit_q} + {1'b0, amount};
  assign crossed = total[6:3];

  // the zero bits read past a marker do not move the position, which stays where the data ended,
  // so that a checkpoint saved there restarts on the same zero bits; the step to the data's end is
  // computed beside the decoder's step and chosen last, to keep the choice off the bit-pointer loop
  logic        past;
  logic [7:0]  total_data;
  logic [3:0]  crossed_data;

  assign past = ended_q && remain[8];
  assign total_data = {5'd0, bit_q} + {1'b0, avail_q[6:0]};
  assign crossed_data = total_data[6:3];

  // bytes advanced, stuffing included, for every count of crossed bytes, so that the amount
  // only picks one
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      advance[c] = 5'(c);
      for (int i = 0; i < c; i++) begin
        advance[c] = advance[c] + 5'(stuffed_joined[i]);
      end
    end
  end

  // head_q is the byte of the next unread bit, counted past stuffing; the bytes crossed by a
  // step are added a cycle later and sit in adv_q meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_q <= '0;
      code_q <= '0;
      avail_q <= '0;
      byte_q <= '0;
      pend_q <= 1'b0;
      emit_ff_q <= 1'b0;
      stop_q <= 1'b0;
      ended_q <= 1'b0;
      raw_q <= 1'b0;
      stage_valid_q <= 1'b0;
      stage_q <= '0;
      stage_count_q <= '0;
      stage_stuffed_q <= '0;
      stage_marker_q <= 1'b0;
      skip_q <= '0;
      bit_q <= '0;
      stuffed_q <= '0;
      head_q <= '0;
      adv_q <= '0;
      last_q <= 1'b0;
    end else if (seek) begin
      win_q <= '0;
      code_q <= '0;
      avail_q <= '0;
      byte_q <= seek_ofs[2:0];
      pend_q <= seek_skip && !seek_raw;
      emit_ff_q <= 1'b0;
      stop_q <= 1'b0;
      ended_q <= 1'b0;
      raw_q <= seek_raw;
      stage_valid_q <= 1'b0;
      stage_count_q <= '0;
      stage_stuffed_q <= '0;
      stage_marker_q <= 1'b0;
      skip_q <= seek_bit;
      bit_q <= '0;
      stuffed_q <= '0;
      head_q <= seek_ofs + 22'(seek_skip);
      adv_q <= '0;
      last_q <= seek_skip;
    end else begin
      win_q <= joined << amount;
      code_q <= 16'((joined << amount) >> 112);
      avail_q <= remain[8] ? 8'd0 : remain[7:0];
      byte_q <= byte_q + take;
      pend_q <= pend_d;
      emit_ff_q <= emit_ff_d;
      stop_q <= stop_q || marker;
      ended_q <= ended_q || (join_now && stage_marker_q);
      if (stage_free) begin
        stage_valid_q <= take != 3'd0;
        stage_q <= app;
        stage_count_q <= app_count;
        stage_stuffed_q <= app_stuffed;
        stage_marker_q <= marker;
      end
      if (skipping) begin
        skip_q <= '0;
      end
      head_q <= head_q + 22'(adv_q);
      if (past) begin
        bit_q <= total_data[2:0];
        stuffed_q <= stuffed_joined >> crossed_data;
        adv_q <= advance[crossed_data];
        if (crossed_data != 4'd0) begin
          last_q <= stuffed_joined[crossed_data - 4'd1];
        end
      end else begin
        bit_q <= total[2:0];
        stuffed_q <= stuffed_joined >> crossed;
        adv_q <= advance[crossed];
        if (crossed != 4'd0) begin
          last_q <= stuffed_joined[crossed - 4'd1];
        end
      end
    end
  end

  assign pop = take != 3'd0 && {1'b0, byte_q} + {1'b0, take} == 4'd8;
  assign fault = take != 3'd0 && head_err;

  // past a marker the window reads zeros, since nothing joins it any more
  assign win = win_q;
  assign code = code_q;
  assign avail = avail_q;
  assign ended = ended_q;
  assign aligned = skip_q == 3'd0;

  // right after a stuffed 0xFF the position names its 0x00, with skip_zero set; bits of a
  // checkpoint's first byte that are still to be skipped count as read
  assign pos_skip = bit_q == 3'd0 && last_q;
  assign pos_bit = skip_q != 3'd0 ? skip_q : bit_q;
  assign pos_ofs = head_q + 22'(adv_q) - 22'(pos_skip);

endmodule
