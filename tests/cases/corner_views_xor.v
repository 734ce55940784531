module corner_views_xor (input a, input b, output y);
  XOR2x1_ASAP7_75t_R u_xor (.A(a), .B(b), .Y(y));
endmodule
