module pjd_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic resetting_n
);

  logic [2:0] stage;

  // no asynchronous reset: the raw input only enters through the first stage
  always_ff @(posedge clk)
    stage <= {stage[1:0], rst_in_n};

  assign resetting_n = stage[1];
  assign rst_n = test_mode ? rst_in_n : stage[2];

endmodule
