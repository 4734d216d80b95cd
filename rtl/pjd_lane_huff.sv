module pjd_lane_huff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic        dc,
  input  logic [2:0]  comps,
  input  logic [2:0][21:0] dht_ofs,
  output logic        busy,
  output logic        bad,

  output logic        seek,
  output logic [21:0] seek_ofs,
  input  logic [7:0]  in_byte,
  input  logic        in_ready,
  output logic        take,

  input  logic        select,
  input  logic [1:0]  select_slot,
  input  logic [15:0] code,
  output logic        hit,
  output logic [4:0]  code_len,
  output logic [7:0]  value
);

  localparam int VALUES = 176;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    CLASS,
    COUNT,
    FILL,
    PAD
  } state_t;

  state_t       state_q;
  logic [1:0]   slot_q;
  logic [4:0]   length_q;
  logic [16:0]  next_q;
  logic [11:0]  total_q;
  logic [7:0]   left_q;
  logic [7:0]   shifts_q;
  logic         dc_q;
  logic [2:0]   comps_q;

  logic [15:0][7:0]       offset0_q;
  logic [2:1][15:0][3:0]  offset_q;
  logic [VALUES-1:0][7:0] values_q;

  // loader: a load shifts the value store exactly 176 times, padding after each table, so
  // value i of the AC table ends at entry i and of DC table c at entry 16c + i
  logic [7:0]  pad_end;
  logic        shift;
  logic [7:0]  shift_byte;
  logic [16:0] limit_new;
  logic [3:0]  slots_used;
  logic        slot_used;

  assign pad_end = (!dc_q || slot_q == 2'd2) ? 8'(VALUES) : {2'b00, slot_q + 2'd1, 4'd0};
  assign limit_new = next_q + {9'd0, in_byte};
  assign slots_used = {1'b0, comps_q};
  assign slot_used = slots_used[slot_q];

  always_comb begin
    seek = 1'b0;
    take = 1'b0;
    shift = 1'b0;
    shift_byte = 8'd0;
    unique case (state_q)
      OPEN: seek = slot_used;
      CLASS,
      COUNT: take = in_ready;
      FILL: begin
        take = in_ready;
        shift = in_ready;
        shift_byte = in_byte;
      end
      PAD: shift = shifts_q != pad_end;
      default: ;
    endcase
  end

  logic [3:0][21:0] slot_ofs;

  assign slot_ofs = {22'd0, dht_ofs};
  assign seek_ofs = slot_ofs[slot_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      slot_q <= '0;
      length_q <= '0;
      next_q <= '0;
      total_q <= '0;
      left_q <= '0;
      shifts_q <= '0;
      dc_q <= 1'b0;
      comps_q <= '0;
      bad <= 1'b0;
      offset0_q <= '0;
      offset_q <= '0;
    end else begin
      bad <= 1'b0;
      if (shift) begin
        shifts_q <= shifts_q + 8'd1;
      end
      unique case (state_q)
        IDLE: ;

        OPEN: begin
          length_q <= 5'd1;
          next_q <= '0;
          total_q <= '0;
          state_q <= slot_used ? CLASS : PAD;
        end

        CLASS: begin
          if (in_ready) begin
            state_q <= COUNT;
          end
        end

        // canonical code of each length, one count a cycle; a table that needs the
        // all-ones code of a length is taken, as the reference model does
        COUNT: begin
          if (in_ready) begin
            if (slot_q == 2'd0) begin
              offset0_q[length_q - 5'd1] <= 8'(total_q) - next_q[7:0];
            end else begin
              offset_q[slot_q][length_q - 5'd1] <= 4'(total_q) - next_q[3:0];
            end
            next_q <= {limit_new[15:0], 1'b0};
            total_q <= total_q + {4'd0, in_byte};
            length_q <= length_q + 5'd1;
            if (limit_new > (17'd1 << length_q)) begin
              bad <= 1'b1;
              state_q <= IDLE;
            end else if (length_q == 5'd16) begin
              left_q <= 8'(total_q + {4'd0, in_byte});
              if (total_q + {4'd0, in_byte} > (dc_q ? 12'd16 : 12'(VALUES))) begin
                bad <= 1'b1;
                state_q <= IDLE;
              end else begin
                state_q <= (total_q + {4'd0, in_byte} == 12'd0) ? PAD : FILL;
              end
            end
          end
        end

        FILL: begin
          if (in_ready) begin
            left_q <= left_q - 8'd1;
            if (dc_q && in_byte > 8'd15) begin
              bad <= 1'b1;
              state_q <= IDLE;
            end else if (left_q == 8'd1) begin
              state_q <= PAD;
            end
          end
        end

        PAD: begin
          if (shifts_q == pad_end) begin
            if (dc_q && slot_q != 2'd2) begin
              slot_q <= slot_q + 2'd1;
              state_q <= OPEN;
            end else begin
              state_q <= IDLE;
            end
          end
        end

        default: state_q <= IDLE;
      endcase

      if (start) begin
        state_q <= OPEN;
        slot_q <= '0;
        shifts_q <= '0;
        dc_q <= dc;
        comps_q <= dc ? comps : 3'b001;
      end
      if (stop) begin
        state_q <= IDLE;
      end
    end
  end

  assign busy = state_q != IDLE;

  // value store, shifted in from the top end on its own gated clock
  logic value_clk;

  pjd_clk_gate u_value_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      values_q <= '0;
    end else begin
      values_q <= {shift_byte, values_q[VALUES-1:1]};
    end
  end

  // codes of length L lie below the limit of L, which needs L + 1 bits
  logic [16:1]       below;
  logic [16:1]       first;
  logic [16:1][7:0]  index_of;
  logic [7:0]        index;
  logic              limit_write;

  assign limit_write = state_q == COUNT && in_ready;

  for (genvar length = 1; length <= 16; length++) begin : g_length
    logic [2:0][length:0] limit_q;
    logic [2:0]           chosen_q;
    logic [length:0]      limit;
    logic [length-1:0]    prefix;
    logic [7:0]           offset;
    logic [7:0]           sum;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_q <= '0;
      end else if (limit_write && length_q == 5'(length)) begin
        limit_q[slot_q] <= limit_new[length:0];
      end
    end

    // table of the current block, one-hot, a copy for each length
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chosen_q <= '0;
      end else if (select) begin
        chosen_q <= 3'b001 << select_slot;
      end
    end

    always_comb begin
      limit = '0;
      offset = '0;
      for (int t = 0; t < 3; t++) begin
        if (chosen_q[t]) begin
          limit = limit | limit_q[t];
        end
      end
      if (chosen_q[0]) begin
        offset = offset0_q[length - 1];
      end
      if (chosen_q[1]) begin
        offset = offset | {4'd0, offset_q[1][length - 1]};
      end
      if (chosen_q[2]) begin
        offset = offset | {4'd0, offset_q[2][length - 1]};
      end
    end

    assign prefix = code[15 -: length];
    assign below[length] = {1'b0, prefix} < limit;
    assign sum = 8'(prefix) + offset;
    assign index_of[length] = chosen_q[0] ? sum : {2'b00, chosen_q[2:1], sum[3:0]};
  end

  // a code that fits length L fits every longer one too, so the first hit gives the length
  assign first = below & ~{below[15:1], 1'b0};
  assign hit = below[16];

  always_comb begin
    index = '0;
    code_len = '0;
    for (int length = 1; length <= 16; length++) begin
      if (first[length]) begin
        index = index | index_of[length];
        code_len = code_len | 5'(length);
      end
    end
  end

  assign value = (index < 8'(VALUES)) ? values_q[index] : 8'd0;

endmodule
