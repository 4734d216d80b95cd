module tb_pjd_sram;

  logic clk = 1'b0;
  int   errors;

  always #4 clk = ~clk;

  logic        large_en;
  logic        large_we;
  logic [8:0]  large_addr;
  logic [63:0] large_wdata;
  logic [63:0] large_rdata;
  logic        small_en;
  logic        small_we;
  logic [5:0]  small_addr;
  logic [63:0] small_wdata;
  logic [63:0] small_rdata;

  pjd_sram_512x64 u_large (
    .clk, .en (large_en), .we (large_we), .addr (large_addr), .wdata (large_wdata), .rdata (large_rdata)
  );

  pjd_sram_64x64 u_small (
    .clk, .en (small_en), .we (small_we), .addr (small_addr), .wdata (small_wdata), .rdata (small_rdata)
  );

  // reference contents and expected read data
  logic [63:0] large_model [512];
  logic [63:0] small_model [64];
  logic [63:0] large_expect [3];
  logic [63:0] small_expect [3];
  logic [2:0]  large_known;
  logic [2:0]  small_known;

  always @(posedge clk) begin
    if (large_en && large_we)
      large_model[large_addr] = large_wdata;
    if (small_en && small_we)
      small_model[small_addr] = small_wdata;
  end

  initial begin
    large_en = 1'b0;
    small_en = 1'b0;
    large_known = '0;
    small_known = '0;
    for (int i = 0; i < 512; i++)
      large_model[i] = 'x;
    for (int i = 0; i < 64; i++)
      small_model[i] = 'x;

    // fill, then random traffic
    for (int i = 0; i < 512; i++) begin
      @(negedge clk);
      large_en = 1'b1;
      large_we = 1'b1;
      large_addr = 9'(i);
      large_wdata = {$urandom, $urandom};
      small_en = 1'b1;
      small_we = 1'b1;
      small_addr = 6'(i);
      small_wdata = {$urandom, $urandom};
    end
    for (int n = 0; n < 5000; n++) begin
      @(negedge clk);
      // read data two cycles after the read
      if (large_known[1] && large_rdata !== large_expect[1]) begin
        errors++;
        if (errors < 10)
          $display("512x64 read: got %h expected %h", large_rdata, large_expect[1]);
      end
      if (small_known[1] && small_rdata !== small_expect[1]) begin
        errors++;
        if (errors < 10)
          $display("64x64 read: got %h expected %h", small_rdata, small_expect[1]);
      end
      // held until the next read lands
      large_expect[1] = large_known[0] ? large_expect[0] : large_expect[1];
      large_known[1] = large_known[1] | large_known[0];
      small_expect[1] = small_known[0] ? small_expect[0] : small_expect[1];
      small_known[1] = small_known[1] | small_known[0];
      large_en = $urandom_range(3) != 0;
      large_we = $urandom_range(2) == 0;
      large_addr = 9'($urandom);
      large_wdata = {$urandom, $urandom};
      small_en = $urandom_range(3) != 0;
      small_we = $urandom_range(2) == 0;
      small_addr = 6'($urandom);
      small_wdata = {$urandom, $urandom};
      large_known[0] = large_en && !large_we;
      large_expect[0] = large_model[large_addr];
      small_known[0] = small_en && !small_we;
      small_expect[0] = small_model[small_addr];
      if ($test$plusargs("fault") && n == 100)
        small_expect[0] = ~small_expect[0];
    end
    if (errors == 0)
      $display("PASS tb_pjd_sram");
    else
      $fatal(1, "FAIL tb_pjd_sram: %0d errors", errors);
    $finish;
  end

endmodule
