module bpe (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  sg13g2_inv_1 u_used (.A(a), .Y(n1));
  sg13g2_buf_1 u_out (.A(n1), .X(y));
  sg13g2_inv_1 u_dangling (.A(n1), .Y(n2));
  sg13g2_inv_1 spare_c00_000 (.A(a));
endmodule
