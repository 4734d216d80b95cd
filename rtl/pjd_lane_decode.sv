module pjd_lane_decode (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              dc,
  input  logic              refine,
  input  logic [5:0]        ss,
  input  logic [5:0]        se,
  input  logic [63:0]       band,
  input  logic [3:0]        al,

  input  logic              start,
  input  logic [1:0]        slot,
  input  logic              keep,
  input  logic              halt,
  input  logic              state_load,
  input  logic [35:0]       state_in,
  output logic [35:0]       state_out,

  input  logic [127:0]      win,
  input  logic [7:0]        avail,
  input  logic              ended,
  input  logic              aligned,
  output logic [6:0]        consume,

  input  logic              hit,
  input  logic [4:0]        code_len,
  input  logic [7:0]        value,

  input  logic [63:0]       live,
  input  logic [63:0]       hist,
  input  logic [3:1][5:0]   hist_bases,
  input  logic [11:0]       dc_coef,

  output logic [63:0]       write,
  output logic [11:0]       write_value,
  output logic [11:0]       write_dc,
  output logic [63:0]       refine_bits,

  output logic              busy,
  output logic              finishing,
  output logic              block_end,
  output logic              bad
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    APPLY,
    BIT,
    SKIP
  } phase_t;

  phase_t            phase_q;
  logic [6:0]        k_q;
  logic [5:0]        base_q;
  logic [14:0]       eob_q;
  logic [2:0][11:0]  pred_q;
  logic [1:0]        slot_q;
  logic              keep_q;
  logic              run_q;

  // lookup stage results
  logic [7:0]        value_q;
  logic [4:0]        len_q;
  logic [15:0]       extra_q;
  logic [15:0][6:0]  place_q;
  logic [6:0]        rest_q;
  logic              last_q;
  logic [78:0]       gathered_q;
  logic [7:0]        ahead_q;
  logic [7:0]        tail_q;

  // rest_q (history ahead) and left_q (positions a run may still cover before se) carry
  // over from one step to the next, and the first lookup of a block counts them afresh
  logic              first_q;
  logic [7:0]        left_q;

  logic [63:0] ahead;

  assign ahead = band & (64'hFFFF_FFFF_FFFF_FFFF << k_q);

  // lookup stage: code, value and run targets from the window
  logic [4:0]        len;
  logic [143:0]      padded;
  logic [15:0]       after_code;
  logic [15:0][6:0]  place;
  logic [6:0]        rest;
  logic              ready;
  logic [3:0]        run;
  logic [3:0]        size;
  logic              eob_symbol;
  logic [15:0]       last_run;
  logic              last_symbol;

  assign len = run_q ? 5'd0 : code_len;
  assign padded = {win, 16'd0};
  assign after_code = padded[143 - len -: 16];

  pjd_lane_runs u_runs (
    .zero  (~live & ahead),
    .place (place)
  );

  logic [63:0] band_short;
  logic [6:0]  rest_band;
  logic [6:0]  zeros_band;

  assign band_short = band & ~(64'd1 << se);

  always_comb begin
    rest_band = '0;
    zeros_band = '0;
    for (int p = 0; p < 64; p++) begin
      rest_band = rest_band + 7'(live[p] & band[p]);
      zeros_band = zeros_band + 7'(!live[p] && band_short[p]);
    end
  end

  assign rest = first_q ? rest_band : rest_q;

  // window bits a step may use: code and extra bits, and the corrections of the history ahead.
  // the fixed part comes off the window first, so that the late history count meets a plain compare
  logic [8:0] spare;
  logic       enough;

  assign spare = {1'b0, avail} - (run_q ? 9'd0 : 9'd30);
  assign enough = refine ? (!spare[8] && spare[7:0] >= {1'b0, rest}) : avail >= 8'd31;
  assign ready = aligned && (ended || enough);

  // a refinement bit of the DC waits for one bit only
  logic bit_ready;

  assign bit_ready = aligned && (ended || avail != 8'd0);
  assign run = value[7:4];
  assign size = value[3:0];
  assign eob_symbol = size == 4'd0 && run != 4'd15;

  // a run ends the band when it reaches past se: for a refinement, when fewer than r + 1
  // zero-history coefficients lie ahead of se
  logic [7:0] left;

  always_comb begin
    if (!first_q) begin
      left = left_q;
    end else if (refine) begin
      left = {1'b0, zeros_band};
    end else begin
      left = {2'b00, se} - {2'b00, ss};
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      last_run[r] = left[7] || left[6:0] <= 7'(r);
    end
  end

  assign last_symbol = dc || run_q || eob_symbol || last_run[run];

  // apply stage: extra bits, window, position and tile
  logic [3:0]  run_b;
  logic [3:0]  size_b;
  logic        coef_b;
  logic        zrl_b;
  logic        eob_b;
  logic [6:0]  target;
  logic        missing;
  logic [6:0]  stop;
  logic [6:0]  passed;
  logic [11:0] magnitude;
  logic [11:0] pred_new;
  logic [14:0] eob_new;
  logic [6:0]  used;
  logic [6:0]  k_new;
  logic        end_b;
  logic [11:0] step_up;
  logic [11:0] step_down;

  assign run_b = value_q[7:4];
  assign size_b = value_q[3:0];
  assign coef_b = !run_q && size_b != 4'd0;
  assign zrl_b = !run_q && size_b == 4'd0 && run_b == 4'd15;
  assign eob_b = !run_q && size_b == 4'd0 && run_b != 4'd15;

  assign step_up = 12'(12'd1 << al);
  assign step_down = 12'(12'hFFF << al);

  // extra bits as a signed value, with the one that completes a negative value added in the
  // predictor's sum
  logic [11:0] raw;
  logic        raw_carry;

  always_comb begin
    logic [15:0] bits;
    logic [15:0] ones;
    bits = extra_q >> (5'd16 - {1'b0, size_b});
    ones = 16'hFFFF << size_b;
    raw = '0;
    raw_carry = 1'b0;
    if (size_b != 4'd0) begin
      if (extra_q[15]) begin
        raw = bits[11:0];
      end else begin
        raw = 12'(bits | ones);
        raw_carry = 1'b1;
      end
    end
    eob_new = 15'((16'd1 << run_b) + (run_b == 4'd0 ? 16'd0 : (extra_q >> (5'd16 - {1'b0, run_b}))) - 16'd1);
  end

  logic [3:0][11:0] preds;

  assign preds = {12'd0, pred_q};
  assign magnitude = raw + 12'(raw_carry);
  assign pred_new = preds[slot_q] + raw + 12'(raw_carry);

  // run target of a refinement symbol
  always_comb begin
    target = zrl_b ? place_q[15] : place_q[run_b];
    missing = target[6] || eob_b || run_q;
    stop = missing ? {1'b0, se} + 7'd1 : target;
    if (missing) begin
      passed = rest_q;
    end else if (zrl_b) begin
      passed = target - k_q - 7'd15;
    end else begin
      passed = target - k_q - {3'd0, run_b};
    end
  end

  // bits used by the step; ahead_q is L + 1 - k and tail_q is L + 1 + the history ahead
  always_comb begin
    if (dc) begin
      used = {2'b00, len_q} + {3'd0, size_b};
    end else if (!refine) begin
      used = {2'b00, len_q} + (size_b != 4'd0 ? {3'd0, size_b} : (zrl_b ? 7'd0 : {3'd0, run_b}));
    end else if (coef_b) begin
      used = missing ? 7'(tail_q) : 7'(ahead_q + {1'b0, target} - {4'd0, run_b});
    end else if (zrl_b) begin
      used = missing ? 7'(tail_q - 8'd1) : 7'(ahead_q + {1'b0, target} - 8'd16);
    end else begin
      used = 7'(tail_q - 8'd1 + (run_q ? 8'd0 : {4'd0, run_b}));
    end
  end

  always_comb begin
    if (refine) begin
      k_new = stop + 7'd1;
    end else if (zrl_b) begin
      k_new = k_q + 7'd16;
    end else begin
      k_new = k_q + {3'd0, run_b} + 7'd1;
    end
  end

  assign end_b = last_q;

  // run length as the next block sees it, when it starts in the cycle this one ends. a new run
  // is zero only when run_b is, so the start does not wait for its sum
  logic [14:0] eob_next;
  logic        eob_open;

  always_comb begin
    eob_next = eob_q;
    eob_open = eob_q != 15'd0;
    if (phase_q == APPLY && eob_b) begin
      eob_next = eob_new;
      eob_open = run_b != 4'd0;
    end
    if ((phase_q == APPLY && run_q) || phase_q == SKIP) begin
      eob_next = eob_q - 15'd1;
      eob_open = eob_q != 15'd1;
    end
  end

  // correction bits in history order, turned to the history index of k in the lookup stage
  logic [191:0] stream;
  logic [78:0]  gathered_next;
  logic [63:0]  gathered;
  logic [63:0]  spread;
  logic [63:0]  before_stop;

  always_comb begin
    stream = '0;
    for (int b = 0; b < 128; b++) begin
      stream[64 + b] = win[127 - b];
    end
  end

  // history already passed is dropped before the code length is known
  logic [94:0]  passed_off;

  assign passed_off = 95'(stream >> (7'd64 - {1'b0, base_q}));
  assign gathered_next = 79'(passed_off >> len);
  assign gathered = 64'(gathered_q >> (coef_b ? 4'd1 : (eob_b ? run_b : 4'd0)));
  pjd_lane_deposit u_deposit (
    .mask   (hist),
    .bases  (hist_bases),
    .data   (gathered),
    .spread (spread)
  );

  // the history mask ends at se already
  assign before_stop = missing ? 64'hFFFF_FFFF_FFFF_FFFF : ~(64'hFFFF_FFFF_FFFF_FFFF << target[5:0]);

  // tile writes, the dc alone at 0 with a value of its own, so that the predictor's sum does
  // not fan out to every coefficient
  logic [5:0] write_at;

  assign write_value = refine ? (extra_q[15] ? step_up : step_down) : 12'(magnitude << al);
  assign write_dc = (phase_q == BIT) ? (win[127] ? (dc_coef | step_up) : dc_coef) : 12'(pred_new << al);

  always_comb begin
    write = '0;
    refine_bits = '0;
    write_at = 6'd0;
    if (phase_q == APPLY && keep_q) begin
      if (dc) begin
        write[0] = 1'b1;
      end else if (!refine) begin
        write_at = (k_q + {3'd0, run_b} > 7'd63) ? 6'd63 : 6'(k_q + {3'd0, run_b});
        write[write_at] = coef_b;
      end else begin
        write[target[5:0]] = coef_b && !missing;
        refine_bits = spread & hist & ahead & before_stop;
      end
    end
    if (phase_q == BIT) begin
      write[0] = keep_q && bit_ready;
    end
  end

  always_comb begin
    consume = '0;
    if (phase_q == APPLY) begin
      consume = used;
    end
    if (phase_q == BIT && bit_ready) begin
      consume = 7'd1;
    end
  end

  // lookup results are taken every cycle, since only the apply after a lookup reads them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
      len_q <= '0;
      extra_q <= '0;
      place_q <= '0;
      last_q <= 1'b0;
      gathered_q <= '0;
      ahead_q <= '0;
      tail_q <= '0;
    end else begin
      value_q <= value;
      len_q <= len;
      extra_q <= after_code;
      place_q <= place;
      last_q <= last_symbol;
      gathered_q <= gathered_next;
      ahead_q <= {3'd0, len} + 8'd1 - {1'b0, k_q};
      tail_q <= {3'd0, len} + 8'd1 + {1'b0, rest};
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      k_q <= '0;
      base_q <= '0;
      eob_q <= '0;
      pred_q <= '0;
      slot_q <= '0;
      keep_q <= 1'b0;
      run_q <= 1'b0;
      first_q <= 1'b0;
      rest_q <= '0;
      left_q <= '0;
    end else begin
      unique case (phase_q)
        IDLE: ;

        LOOKUP: begin
          rest_q <= rest;
          left_q <= left;
          if (ready && (hit || run_q)) begin
            phase_q <= APPLY;
          end else if (ready) begin
            phase_q <= IDLE;
          end
        end

        APPLY: begin
          k_q <= k_new;
          first_q <= 1'b0;
          rest_q <= rest_q - passed;
          left_q <= left_q - (zrl_b ? 8'd16 : {4'd0, run_b} + 8'd1);
          base_q <= base_q + 6'(passed);
          if (dc) begin
            pred_q[slot_q] <= pred_new;
          end
          eob_q <= eob_next;
          phase_q <= end_b ? IDLE : LOOKUP;
        end

        BIT: begin
          if (bit_ready) begin
            phase_q <= IDLE;
          end
        end

        SKIP: begin
          eob_q <= eob_next;
          phase_q <= IDLE;
        end

        default: phase_q <= IDLE;
      endcase

      if (start) begin
        slot_q <= slot;
        keep_q <= keep;
        k_q <= {1'b0, ss};
        first_q <= 1'b1;
        base_q <= '0;
        run_q <= !dc && eob_open;
        if (dc) begin
          phase_q <= refine ? BIT : LOOKUP;
        end else if (eob_open && !refine) begin
          phase_q <= SKIP;
        end else begin
          phase_q <= LOOKUP;
        end
      end
      if (state_load) begin
        pred_q <= {state_in[35:24], state_in[23:12], state_in[11:0]};
        eob_q <= state_in[14:0];
        if (!dc) begin
          pred_q <= '0;
        end else begin
          eob_q <= '0;
        end
      end
      if (halt) begin
        phase_q <= IDLE;
      end
    end
  end

  assign state_out = dc ? {pred_q[2], pred_q[1], pred_q[0]} : {21'd0, eob_q};
  assign busy = phase_q != IDLE;

  // done may rise at the end of the last symbol's lookup, so the step can meet its apply. the
  // value arrives last, so the other terms gate the run ends before the run picks one
  logic        finish_gate;
  logic [15:0] finish_run;

  assign finish_gate = phase_q == LOOKUP && ready && (hit || run_q) && keep_q && !dc;
  assign finish_run = last_run & {16{finish_gate}};
  assign finishing = (finish_gate && (run_q || eob_symbol)) || |(finish_run & (16'd1 << run));
  assign block_end = (phase_q == APPLY && end_b) || (phase_q == BIT && bit_ready) || phase_q == SKIP;
  assign bad = phase_q == LOOKUP && ready && !hit && !run_q;

endmodule
