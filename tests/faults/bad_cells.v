// deliberate test input: two cells outside the approved list (sg13g2_nand4_1, sg13g2_dlygate4sd3_1)
module bad_cells (
  input  wire clk,
  input  wire rst_n,
  input  wire [3:0] a,
  output wire y
);
  wire all_ones;
  wire late;
  wire q;

  sg13g2_nand4_1 u_all (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(all_ones));
  sg13g2_dlygate4sd3_1 u_hold (.A(all_ones), .X(late));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(late), .Q(q));
  sg13g2_buf_2 u_out (.A(q), .X(y));
endmodule
