module fbm_quarter (clk, d_in, d_out);
  input clk;
  input d_in;
  output d_out;

  wire one;
  wire clock_middle;
  wire clock_late;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dlygate4sd3_1 clock_delay0 (.A(clk), .X(clock_middle));
  sg13g2_dlygate4sd3_1 clock_delay1 (.A(clock_middle), .X(clock_late));
  sg13g2_dfrbpq_1 register (.CLK(clock_late), .D(d_in), .RESET_B(one), .Q(d_out));
endmodule
