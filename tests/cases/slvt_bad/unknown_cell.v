module unknown_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  sky130_fd_sc_hd__buf_1 u_buf (.A(n1), .X(y));
endmodule
