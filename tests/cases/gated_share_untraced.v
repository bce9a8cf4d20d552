// a flip-flop whose clock reaches neither a clock port nor a gate
module m (clk);
  sg13g2_dfrbpq_1 r (.CLK(x), .D(d), .Q(q));
endmodule
