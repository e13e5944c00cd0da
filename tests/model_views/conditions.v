// Test input of tests/model_views/run.py: the cell behind a buffer-free wrapper
module wrapper (clk, test_mode, rst_n);
  input clk, test_mode, rst_n;
  block u_block (.clk(clk), .test_mode(test_mode), .rst_n(rst_n));
endmodule
