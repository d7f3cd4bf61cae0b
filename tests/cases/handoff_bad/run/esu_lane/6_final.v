module esu_lane (clk, rst_n, credit_taken);
  input clk;
  input rst_n;
  output credit_taken;
  assign credit_taken = rst_n;
endmodule
