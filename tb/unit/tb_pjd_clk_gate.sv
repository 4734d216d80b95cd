`timescale 1ns/10ps
module tb_pjd_clk_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   rises;
  int   errors;

  pjd_clk_gate dut (.*);

  always #4 clk = ~clk;

  always @(posedge gated_clk)
    rises++;

  task automatic count_rises(int cycles, int expected, string what);
    int start = rises;
    repeat (cycles) @(negedge clk);
    if (rises - start != expected) begin
      errors++;
      $display("%s: %0d rising edges, expected %0d", what, rises - start, expected);
    end
  endtask

  initial begin
    @(negedge clk);
    count_rises(5, 0, "closed");
    enable = 1'b1;
    count_rises(5, $test$plusargs("fault") ? 4 : 5, "open");
    enable = 1'b0;
    test_enable = 1'b1;
    count_rises(5, 5, "test enable");
    test_enable = 1'b0;
    count_rises(5, 0, "closed again");

    // enable changed while the clock is high
    @(posedge clk) #1 enable = 1'b1;
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("enable passed while the clock was high");
    end
    @(negedge clk) #1;
    @(posedge clk) #1 enable = 1'b0;
    if (gated_clk !== 1'b1) begin
      errors++;
      $display("pulse cut short");
    end

    if (errors == 0)
      $display("PASS tb_pjd_clk_gate");
    else
      $fatal(1, "FAIL tb_pjd_clk_gate: %0d errors", errors);
    $finish;
  end

endmodule
