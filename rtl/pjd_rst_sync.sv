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

  // test bypass in a multiplexer cell, since gates in its place could pulse the clear of
  // every register when test_mode and an input turn together
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[2]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
