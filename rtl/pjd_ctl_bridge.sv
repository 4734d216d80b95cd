module pjd_ctl_bridge (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_resetting_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_resetting_n,

  input  logic        start,
  input  logic [1:0]  cmd,
  input  logic [28:0] src_addr,
  input  logic [22:0] src_len,
  input  logic [25:0] base_y,
  input  logic [25:0] base_cb,
  input  logic [25:0] base_cr,
  input  logic [8:0]  win_first,
  input  logic [8:0]  win_count,
  output logic        busy,
  output logic        core_reset,
  output logic        indexed,
  output logic [3:0]  error,
  output logic [31:0] info,
  output logic        done_event,
  output logic        error_event,

  output logic        core_start,
  output logic [1:0]  core_cmd,
  output logic [28:0] core_src_addr,
  output logic [22:0] core_src_len,
  output logic [25:0] core_base_y,
  output logic [25:0] core_base_cb,
  output logic [25:0] core_base_cr,
  output logic [8:0]  core_win_first,
  output logic [8:0]  core_win_count,
  input  logic        core_busy,
  input  logic        core_end,
  input  logic [3:0]  core_end_error,
  input  logic        core_indexed,
  input  logic [31:0] core_info
);

  // read by the other domain
  logic       start_toggle_q;
  logic       end_toggle_q;
  logic [3:0] end_error_q;
  logic       core_armed_q;

  // ctl side
  logic       ctl_armed_q;
  logic       end_ref_q;
  logic       busy_q;
  logic [3:0] error_q;
  logic       done_event_q;
  logic       error_event_q;
  logic       core_down;
  logic       end_seen;

  assign core_down = !core_resetting_n || !core_armed_q;
  assign end_seen = ctl_armed_q && core_resetting_n && (end_toggle_q != end_ref_q);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      start_toggle_q <= 1'b0;
    end else if (start) begin
      start_toggle_q <= !start_toggle_q;
    end
  end

  // the reference copy follows the toggle at every edge, and a difference counts only
  // while this side is armed and the core gives no reset warning
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_armed_q <= 1'b0;
      end_ref_q <= 1'b0;
      busy_q <= 1'b0;
      error_q <= 4'd0;
      done_event_q <= 1'b0;
      error_event_q <= 1'b0;
    end else begin
      ctl_armed_q <= 1'b1;
      end_ref_q <= end_toggle_q;
      done_event_q <= 1'b0;
      error_event_q <= 1'b0;

      // an end seen while idle belongs to a command started before this side's reset
      if (end_seen && busy_q) begin
        busy_q <= 1'b0;
        error_q <= end_error_q;
        done_event_q <= end_error_q == 4'd0;
        error_event_q <= end_error_q != 4'd0;
      end

      if (start) begin
        busy_q <= 1'b1;
        error_q <= 4'd0;
      end

      if (core_down) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q || core_busy;
  assign core_reset = core_down;
  assign indexed = core_indexed;
  assign error = error_q;
  assign info = core_info;
  assign done_event = done_event_q;
  assign error_event = error_event_q;

  // core side
  logic        start_ref_q;
  logic        start_seen;
  logic        core_start_q;
  logic [1:0]  cmd_q;
  logic [28:0] src_addr_q;
  logic [22:0] src_len_q;
  logic [25:0] base_y_q;
  logic [25:0] base_cb_q;
  logic [25:0] base_cr_q;
  logic [8:0]  win_first_q;
  logic [8:0]  win_count_q;

  assign start_seen = core_armed_q && ctl_resetting_n && (start_toggle_q != start_ref_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_armed_q <= 1'b0;
      end_toggle_q <= 1'b0;
      end_error_q <= 4'd0;
    end else begin
      core_armed_q <= 1'b1;
      if (core_end) begin
        end_toggle_q <= !end_toggle_q;
        end_error_q <= core_end_error;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_ref_q <= 1'b0;
      core_start_q <= 1'b0;
      cmd_q <= '0;
      src_addr_q <= '0;
      src_len_q <= '0;
      base_y_q <= '0;
      base_cb_q <= '0;
      base_cr_q <= '0;
      win_first_q <= '0;
      win_count_q <= '0;
    end else begin
      start_ref_q <= start_toggle_q;
      core_start_q <= start_seen;

      // command parameters
      if (start_seen) begin
        cmd_q <= cmd;
        src_addr_q <= src_addr;
        src_len_q <= src_len;
        base_y_q <= base_y;
        base_cb_q <= base_cb;
        base_cr_q <= base_cr;
        win_first_q <= win_first;
        win_count_q <= win_count;
      end
    end
  end

  assign core_start = core_start_q;
  assign core_cmd = cmd_q;
  assign core_src_addr = src_addr_q;
  assign core_src_len = src_len_q;
  assign core_base_y = base_y_q;
  assign core_base_cb = base_cb_q;
  assign core_base_cr = base_cr_q;
  assign core_win_first = win_first_q;
  assign core_win_count = win_count_q;

endmodule
