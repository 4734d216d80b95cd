module pjd_wr
  import pjd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  geom_t       geom,
  input  logic [31:6] base_y,
  input  logic [31:6] base_cb,
  input  logic [31:6] base_cr,

  input  logic        px_valid,
  output logic        px_ready,
  input  logic [63:0] px_row,
  input  logic [2:0]  px_y,
  input  tag_t        px_tag,

  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic        awvalid,
  input  logic        awready,
  output logic [63:0] wdata,
  output logic        wlast,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic        err,
  output logic        retire,
  output logic        idle
);

  localparam int MAX_OUTSTANDING = 4;

  assign awlen = 8'd7;

  // block address from the first row
  logic        take;
  logic        locate;
  logic [1:0]  locate_comp;
  logic [6:0]  locate_bx;
  logic [7:0]  locate_by;
  logic        place;
  logic [1:0]  place_comp;
  logic [15:0] place_offset;
  logic [7:0]  tile_cols;

  assign take = px_valid & px_ready;

  always_comb
    case (locate_comp)
      2'd0: tile_cols = geom.tile_cols[0];
      2'd1: tile_cols = geom.tile_cols[1];
      default: tile_cols = geom.tile_cols[2];
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      locate <= 1'b0;
      locate_comp <= '0;
      locate_bx <= '0;
      locate_by <= '0;
      place <= 1'b0;
      place_comp <= '0;
      place_offset <= '0;
    end else begin
      locate <= take && px_y == 3'd0;
      if (take && px_y == 3'd0) begin
        locate_comp <= px_tag.comp;
        locate_bx <= px_tag.bx;
        locate_by <= px_tag.by;
      end
      place <= locate;
      if (locate) begin
        place_comp <= locate_comp;
        place_offset <= locate_by * tile_cols + 16'(locate_bx);
      end
    end

  // write address channel.
  // no address goes out while four blocks await a response.
  logic [2:0]  outstanding;
  logic        address_ready;
  logic [31:6] address;
  logic        aw_done;
  logic        w_done;
  logic        b_done;

  assign aw_done = awvalid & awready;
  assign w_done = wvalid & wready & wlast;
  assign b_done = bvalid & bready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      address_ready <= 1'b0;
      address <= '0;
      awvalid <= 1'b0;
    end else begin
      if (place) begin
        address_ready <= 1'b1;
        case (place_comp)
          2'd0: address <= base_y + 26'(place_offset);
          2'd1: address <= base_cb + 26'(place_offset);
          default: address <= base_cr + 26'(place_offset);
        endcase
      end else if (address_ready && !awvalid && outstanding < 3'(MAX_OUTSTANDING)) begin
        address_ready <= 1'b0;
        awvalid <= 1'b1;
      end
      if (aw_done)
        awvalid <= 1'b0;
    end

  assign awaddr = {address, 6'd0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 3'(aw_done) - 3'(b_done);

  // row queue, head on the write data channel.
  // a row enters the head only after the address of its block has gone out.
  logic        spare_valid;
  logic [63:0] spare_row;
  logic        spare_last;
  logic [1:0]  opened;
  logic        head_free;
  logic        load_head;
  logic        load_last;

  assign px_ready = ~spare_valid;
  assign head_free = ~wvalid | wready;
  assign load_head = head_free & (opened != 2'd0) & (spare_valid | take);
  assign load_last = spare_valid ? spare_last : (px_y == 3'd7);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      opened <= '0;
    else
      opened <= opened + 2'(aw_done) - 2'(load_head & load_last);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wvalid <= 1'b0;
      wdata <= '0;
      wlast <= 1'b0;
    end else if (load_head) begin
      wvalid <= 1'b1;
      wdata <= spare_valid ? spare_row : px_row;
      wlast <= load_last;
    end else if (wready)
      wvalid <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_row <= '0;
      spare_last <= 1'b0;
    end else if (take && !load_head) begin
      spare_valid <= 1'b1;
      spare_row <= px_row;
      spare_last <= px_y == 3'd7;
    end else if (load_head)
      spare_valid <= 1'b0;

  // write responses
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bready <= 1'b0;
      err <= 1'b0;
      retire <= 1'b0;
    end else begin
      bready <= 1'b1;
      err <= b_done && bresp != 2'b00;
      retire <= w_done;
    end

  assign idle = ~wvalid & ~spare_valid & ~locate & ~place & ~address_ready & ~awvalid
              & (outstanding == 3'd0);

endmodule
