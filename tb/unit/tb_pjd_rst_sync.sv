module tb_pjd_rst_sync;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic resetting_n;
  int   errors;
  int   edges;

  pjd_rst_sync dut (.*);

  always #4 clk = ~clk;

  always @(posedge clk)
    edges++;

  // outputs move on clock edges only
  always @(rst_n or resetting_n)
    if (!test_mode && $time > 0 && $time % 8 != 4) begin
      errors++;
      $display("output changed away from a clock edge at %0t", $time);
    end

  task automatic expect_value(logic rst_value, logic warn_value, string what);
    if (rst_n !== rst_value || resetting_n !== warn_value) begin
      errors++;
      $display("%s: rst_n %b resetting_n %b", what, rst_n, resetting_n);
    end
  endtask

  initial begin
    // power-up with the input low
    repeat (3) @(posedge clk);
    #1 expect_value(1'b0, 1'b0, "power-up");

    // release, warning after two edges and reset after three
    @(negedge clk) rst_in_n = 1'b1;
    @(posedge clk) #1 expect_value(1'b0, 1'b0, "release, first edge");
    @(posedge clk) #1 expect_value(1'b0, 1'b1, "release, second edge");
    @(posedge clk) #1 expect_value(!$test$plusargs("fault"), 1'b1, "release, third edge");

    // clocked assertion
    @(negedge clk) rst_in_n = 1'b0;
    #2 expect_value(1'b1, 1'b1, "assertion before an edge");
    @(posedge clk) #1 expect_value(1'b1, 1'b1, "assertion, first edge");
    @(posedge clk) #1 expect_value(1'b1, 1'b0, "assertion, second edge");
    @(posedge clk) #1 expect_value(1'b0, 1'b0, "assertion, third edge");

    // pulse between two edges
    @(negedge clk) rst_in_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk) rst_in_n = 1'b0;
    #1 rst_in_n = 1'b1;
    repeat (4) @(posedge clk);
    #1 expect_value(1'b1, 1'b1, "glitch between edges");

    // test mode bypass
    @(negedge clk) test_mode = 1'b1;
    #1 rst_in_n = 1'b0;
    #1 expect_value(1'b0, 1'b1, "bypass low");
    #1 rst_in_n = 1'b1;
    #1 expect_value(1'b1, 1'b1, "bypass high");

    if (errors == 0)
      $display("PASS tb_pjd_rst_sync");
    else
      $fatal(1, "FAIL tb_pjd_rst_sync: %0d errors", errors);
    $finish;
  end

endmodule
