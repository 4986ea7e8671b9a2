// A cell of another library, which the check can't place in a threshold class.
module unknown_cell(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  INVx1_ASAP7_75t_XL u_other (.A(a), .Y());
endmodule
