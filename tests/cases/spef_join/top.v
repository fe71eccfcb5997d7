module top (in, out);
  input in;
  output out;
  wire w1, w2;
  blk b0 (.a(in), .y(w1));
  INVx1_ASAP7_75t_R t1 (.A(w1), .Y(w2));
  blk b1 (.a(w2), .y(out));
endmodule
