module pjd_tb_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  output logic        arready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready,

  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  int          read_latency,
  input  bit          stall,
  input  bit          hold_reads,
  input  int unsigned seed,
  input  logic [31:0] read_error_low,
  input  logic [31:0] read_error_high,
  input  logic [31:0] write_error_low,
  input  logic [31:0] write_error_high,
  input  longint      last_beat,
  output int          reads_outstanding,
  output int          writes_outstanding
);

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    longint      ready;
  } read_request_t;

  typedef struct packed {
    logic [1:0] response;
    longint     ready;
  } write_response_t;

  logic [63:0] words [bit [28:0]];

  read_request_t   read_queue [$];
  logic [31:0]     write_address_queue [$];
  logic [63:0]     write_beat_queue [$];
  int              write_length_queue [$];
  write_response_t response_queue [$];

  longint cycle;
  int read_beat;
  int write_beat;
  int reads_accepted, reads_done;
  int writes_accepted, write_bursts, writes_done;
  int unsigned random_ar, random_r, random_aw, random_w, random_b;

  function automatic logic [63:0] read_word(input logic [31:0] address);
    if (words.exists(address[31:3]))
      return words[address[31:3]];
    return 64'd0;
  endfunction

  function automatic void write_word(input logic [31:0] address, input logic [63:0] data);
    words[address[31:3]] = data;
  endfunction

  function automatic void clear();
    words.delete();
  endfunction

  function automatic int unsigned shuffle(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit in_range(input logic [31:0] address, input logic [31:0] low, input logic [31:0] high);
    return address >= low && address < high;
  endfunction

  assign reads_outstanding = reads_accepted - reads_done;
  assign writes_outstanding = (writes_accepted > write_bursts ? writes_accepted : write_bursts) - writes_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // read channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rdata <= '0;
      rresp <= 2'b00;
      read_queue.delete();
      read_beat = 0;
      reads_accepted = 0;
      reads_done = 0;
      random_ar = seed * 32'h9E3779B9 + 1;
      random_r = seed * 32'h85EBCA6B + 3;
    end else begin
      logic [31:0] address;

      if (arvalid && arready) begin
        read_queue.push_back('{araddr, arlen, cycle + longint'(read_latency) - 1});
        reads_accepted++;
      end
      random_ar = shuffle(random_ar);
      random_r = shuffle(random_r);
      arready <= !stall || random_ar % 3 != 0;

      if (rvalid && rready) begin
        rvalid <= 1'b0;
        if (rlast)
          reads_done++;
      end

      if ((!rvalid || rready) && read_queue.size() != 0 && read_queue[0].ready <= cycle && !hold_reads &&
          (!stall || random_r % 4 != 0)) begin
        address = read_queue[0].address + 32'(read_beat) * 8;
        rvalid <= 1'b1;
        rdata <= read_word(address);
        rresp <= (in_range(address, read_error_low, read_error_high) || longint'(address[31:3]) > last_beat) ? 2'b10 : 2'b00;
        rlast <= read_beat == int'(read_queue[0].length);
        if (read_beat == int'(read_queue[0].length)) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
    end
  end

  // write channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      write_address_queue.delete();
      write_beat_queue.delete();
      write_length_queue.delete();
      response_queue.delete();
      write_beat = 0;
      writes_accepted = 0;
      write_bursts = 0;
      writes_done = 0;
      random_aw = seed * 32'hC2B2AE35 + 5;
      random_w = seed * 32'h27D4EB2F + 7;
      random_b = seed * 32'h165667B1 + 9;
    end else begin
      logic [31:0] address;
      int length;
      bit error;

      if (awvalid && awready) begin
        write_address_queue.push_back(awaddr);
        writes_accepted++;
      end
      if (wvalid && wready) begin
        write_beat_queue.push_back(wdata);
        write_beat++;
        if (wlast) begin
          write_length_queue.push_back(write_beat);
          write_beat = 0;
          write_bursts++;
        end
      end
      random_aw = shuffle(random_aw);
      random_w = shuffle(random_w);
      random_b = shuffle(random_b);
      awready <= !stall || random_aw % 3 != 0;
      wready <= !stall || random_w % 3 != 0;

      while (write_address_queue.size() != 0 && write_length_queue.size() != 0) begin
        address = write_address_queue.pop_front();
        length = write_length_queue.pop_front();
        error = in_range(address, write_error_low, write_error_high);
        for (int i = 0; i < length; i++) begin
          logic [63:0] data;
          data = write_beat_queue.pop_front();
          if (!error)
            write_word(address + 32'(i) * 8, data);
        end
        response_queue.push_back('{error ? 2'b10 : 2'b00, cycle + (stall ? longint'(random_b[2:0]) : 0)});
      end

      if (bvalid && bready) begin
        bvalid <= 1'b0;
        writes_done++;
      end
      if ((!bvalid || bready) && response_queue.size() != 0 && response_queue[0].ready <= cycle &&
          (!stall || random_b[15:0] % 3 != 0)) begin
        bvalid <= 1'b1;
        bresp <= response_queue[0].response;
        void'(response_queue.pop_front());
      end
    end
  end

endmodule
