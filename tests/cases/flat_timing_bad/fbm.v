module fbm (clk);
  input clk;

  wire one;
  wire launch_q;
  wire [3:0] quarter_out;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(one), .RESET_B(one), .Q(launch_q));
  fbm_quarter u_quarter0 (.clk(clk), .d_in(launch_q), .d_out(quarter_out[0]));
  fbm_quarter u_quarter1 (.clk(clk), .d_in(launch_q), .d_out(quarter_out[1]));
  fbm_quarter u_quarter2 (.clk(clk), .d_in(launch_q), .d_out(quarter_out[2]));
  fbm_quarter u_quarter3 (.clk(clk), .d_in(launch_q), .d_out(quarter_out[3]));
  sg13g2_dfrbpq_1 capture0 (.CLK(clk), .D(quarter_out[0]), .RESET_B(one));
  sg13g2_dfrbpq_1 capture1 (.CLK(clk), .D(quarter_out[1]), .RESET_B(one));
  sg13g2_dfrbpq_1 capture2 (.CLK(clk), .D(quarter_out[2]), .RESET_B(one));
  sg13g2_dfrbpq_1 capture3 (.CLK(clk), .D(quarter_out[3]), .RESET_B(one));
endmodule
